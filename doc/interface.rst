Antisana-SKR interface
======================

This is what ``skr`` shows at its ports and registers. Formats of the request, fill, miss and pair
words are in the specification, section Formats. Every stream port uses valid/ready: a transfer
happens at a rising ``clk`` edge where both are high, valid never waits for ready, and the data is
held while valid is high and ready low.

Ports
-----

=====================  =====  =========  ====================================================
port                   dir    clock      function
=====================  =====  =========  ====================================================
``clk``                in                core clock, 900 MHz
``rst_n``              in     ``clk``    core reset, active low
``cfg_clk``            in                configuration clock, 450 MHz, divided from ``clk``
``cfg_rst_n``          in     cfg_clk    configuration reset, active low
``req_valid``          in     ``clk``    request valid
``req_ready``          out    ``clk``    request ready
``req_data[127:0]``    in     ``clk``    request word
``fill_valid``         in     ``clk``    fill valid
``fill_ready``         out    ``clk``    fill ready
``fill_data[159:0]``   in     ``clk``    fill word
``miss_valid``         out    ``clk``    miss valid
``miss_ready``         in     ``clk``    miss ready
``miss_data[39:0]``    out    ``clk``    miss word
``pair_valid``         out    ``clk``    segment pair valid
``pair_ready``         in     ``clk``    segment pair ready
``pair_data[191:0]``   out    ``clk``    segment pair word
``csr_aw*``            --     cfg_clk    AXI4-Lite write address: ``valid``, ``ready``, ``addr[11:0]``
``csr_w*``             --     cfg_clk    write data: ``valid``, ``ready``, ``data[31:0]``, ``strb[3:0]``
``csr_b*``             --     cfg_clk    write response: ``valid``, ``ready``, ``resp[1:0]``
``csr_ar*``            --     cfg_clk    read address: ``valid``, ``ready``, ``addr[11:0]``
``csr_r*``             --     cfg_clk    read data: ``valid``, ``ready``, ``data[31:0]``, ``resp[1:0]``
``scan_en``            in                scan shift enable, 0 in functional mode
``test_mode``          in                test mode, 0 in functional mode
``scan_in[7:0]``       in                scan chain inputs
``scan_out[7:0]``      out               scan chain outputs
=====================  =====  =========  ====================================================

``req_ready`` and ``fill_ready`` are low while ``rst_n`` is low and for 258 cycles after it rises
(two synchroniser edges and the 256-cycle sweep). Then ``fill_ready`` stays high, and ``req_ready`` is high whenever a request slot is
free and ``CTRL.ENABLE`` is set. ``miss_valid`` and ``pair_valid`` are low during reset and the
sweep.

Registers
---------

Addresses are byte addresses on the AXI4-Lite port. Bits 1:0 of the address are ignored. Registers
marked core-side live in the ``clk`` domain. An access to one of them while the core is in reset or
sweeping gets SLVERR, and a read then returns 0.

=======  ===================  ======  ==========  ==================================================
offset   name                 access  side        function
=======  ===================  ======  ==========  ==================================================
0x000    ``ID``               RO      cfg         0x534B5201
0x004    ``CTRL``             RW      cfg         bit 0 ``ENABLE`` (reset 1): accept requests. Once
                                                  the response to a write that clears ``ENABLE`` is
                                                  given, no further request is accepted.
0x008    ``STATUS``           RO      cfg         bit 0 ``CORE_READY``: core out of reset and sweep
0x010    ``INV_KEY``          WO      core        invalidate the KCC entry of the key written
0x014    ``INV_LAYOUT``       WO      core        invalidate the LDC entry of the identifier
0x018    ``INV_TRANSLATION``  WO      core        invalidate the PTC entry of the identifier
0x01C    ``MISS_STATUS``      RO      core        bits 4:0 tags that are not free (send-pending,
                                                  outstanding or orphaned), bits 9:8 epoch
0x100    ``REQUESTS``         RO      core        requests that have taken a request slot
0x104    ``PAIRS``            RO      core        pairs accepted at the port, error pairs included
0x108    ``ERROR_PAIRS``      RO      core        error pairs accepted at the port
0x10C    ``MISSES``           RO      core        misses accepted at the port
0x110    ``FILLS``            RO      core        fills taken
0x114    ``FILLS_DROPPED``    RO      core        fills dropped
0x118    ``KCC_HITS``         RO      core        key context lookups that hit
0x11C    ``KCC_MISSES``       RO      core        key context lookups that missed
0x120    ``PTC_MISSES``       RO      core        steps whose translation missed at PA
=======  ===================  ======  ==========  ==================================================

Counters are 32 bits, wrap, and are cleared by the core reset. Bits that the table does not name
read 0. A write to a read-only register, or a read of a write-only one, gets SLVERR and changes
nothing. Any other address gets DECERR. Write strobes select the bytes of ``CTRL`` that change.
``INV_*`` take the whole word whatever the strobes. An invalidation clears an entry only if it
holds the identifier written.

The port takes one write and one read at a time. Write address and write data may arrive in either
order or together. A write's response follows once the register has been written (for a core-side
register, once the core has taken it). When a write and a read of the same register are accepted in
the same cycle, the write takes effect first and the read returns the new value.

Requests that meet
------------------

Two requests on one key, or on keys of one KCC set
  Each resolves on its own. A key missing for both is fetched by one miss, and both wait on it.
  Their pairs may interleave, and each request's pairs keep their own order.

A fill and a lookup of the same set
  Fills take the cache port first. A lookup issued after the fill sees the new line. A lookup that
  read the set before the fill was written, and misses, takes the fill's data if the fill is for
  the item it looked for, so it sends no second miss.

A miss for an item already outstanding
  No second miss is sent. The lookup waits on the outstanding tag.

Context fetch
  Context fetch returns exactly one fill for each accepted miss, and drops every fill it holds when
  both resets are asserted. A duplicate fill that arrives after its tag index has been reused in
  the same epoch would be taken as the answer to the new miss, and the block can't tell.

A fill for a tag that is not outstanding, of an old epoch, or of another kind
  Dropped and counted in ``FILLS_DROPPED``. A fill for a tag orphaned by a core reset frees that
  tag.

An error fill with several waiters
  Nothing is cached. Every request waiting on the tag ends with exactly one ``fill_error`` pair,
  and no second miss is sent for it.

An invalidation racing a lookup
  An invalidation takes the cache port with the priority of a fill. A lookup issued before it gets
  the old context, and a lane that has copied a context keeps it. A lookup issued after it misses.
  An invalidation does not touch an outstanding miss, whose fill is cached when it arrives.

An AXI write and read of one register
  The write takes effect first, as above.

An AXI access to a core-side register during a core reset
  SLVERR, and a read returns 0. ``ID``, ``CTRL`` and ``STATUS`` answer normally.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous inputs, each synchronised in its own domain on both
edges. Their effects are in the specification, section Clocks, resets and modes. No port accepts a
transfer while the logic behind it is in reset, and the first transfer after a reset can be
offered in the first cycle in which the ready output is high.
