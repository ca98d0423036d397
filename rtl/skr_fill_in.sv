// Fill port register whose ready follows the port gate, since fills never wait.
module skr_fill_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,

  // PINS
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [159:0] fill_data,

  // SEQUENCER
  output logic         fi_valid,
  output logic [159:0] fi_data,
  output logic [15:0]  fi_tag_select    // one-hot of fi_data[155:152]
);

  logic accept;
  logic word_clk;

  assign fill_ready = port_enable;
  assign accept     = fill_valid && port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fi_valid <= 1'b0;
    else
      fi_valid <= accept;
  end

  // The miss tag index is decoded here, ahead of the register, because the sequencer's tag
  // lookup and the cache's victim choice behind it take most of the next cycle.
  skr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    fi_data       <= fill_data;
    fi_tag_select <= 16'd1 << fill_data[155:152];
  end

endmodule
