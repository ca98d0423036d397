Design review
=============

The plan was read by engineers who had no part in it, with only the requirements and the plan in
hand. Each fault below was shown with a concrete case, and the plan and this specification were
changed. Later faults are added at the end of the table. The last column names the test or run
that covers each row, as it is named in this repository.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Tag macros stacked above the data macros leave about 5 um of a 131 um core for the KCC
       logic and the hold buffers of 720 macro inputs.
     - high
     - All 16 macros in one row on the south edge, tag macros stacked in pairs between the data
       macros, pin edges facing channels, a logic band of about 45 um above.
     - Global route of the placed design with no overflow (runs table); floorplan check in CI.
   * - DR-2
     - With no feed model, the KCC area (about 2.5 W/mm2) drops about 2.2% with pads 50 um apart.
     - high
     - Feed model in the integration notes: VDD and VSS bumps at most 40 um apart per rail, pad
       footprints on M9. M8 and M9 straps of 1.6 um or more at 10 um pitch or less, denser over
       the KCC. Drop split 1.5% bump to M6 and 0.5% below.
     - ``signoff`` check ir with the stated power sources.
   * - DR-3
     - The two clocks have separate trees, so hold on a direct crossing at the fast corner has about
       15 ps of margin, less than any skew between the two ports in the NIC.
     - medium
     - Ports within 25 ps of each other (integration notes); 25 ps added to the inter-clock setup
       and hold uncertainty; configuration reaches the core through one registered interface.
     - ``signoff`` slack, hold at the fast corner in ``func``.
   * - DR-4
     - A registered ``pair_ready`` or ``miss_ready`` arrives a cycle late, so a pair is lost or
       duplicated when ready drops for one cycle.
     - high
     - Ready drives the hold enable of the output register and a 2-entry skid buffer; upstream
       stalls on the registered skid-full flag.
     - Bench run ``test=backpressure``.
   * - DR-5
     - With synchronous reset, ready stays high until the next edge after ``rst_n`` falls, so a
       transfer completes into logic that is being cleared.
     - high
     - Handshake outputs gated by the reset synchroniser flop of their domain.
     - Bench run ``test=resets``.
   * - DR-6
     - A core reset with a miss outstanding, then a new miss that reuses the tag: the stale fill is
       cached for the wrong key.
     - high
     - Miss tags carry an epoch, and tags outstanding at a core reset stay orphaned until their
       fill returns.
     - Bench run ``test=resets``; message model.
   * - DR-7
     - An error fill with two parked requests: if uncached, both replay and miss forever; if
       cached, later requests depend on cache state.
     - high
     - Error fills are never cached; every waiter ends with one error pair; no second miss.
     - Bench run ``test=errors``; message model.
   * - DR-8
     - With ``miss_ready`` low and the miss buffer full, a further miss either stalls fills
       (deadlock) or parks without a miss (no wake-up).
     - high
     - A send-pending state per tag, drained by the miss port; admission only with tags free;
       fills never wait.
     - Pipeline model with both ready signals held low; bench run ``test=backpressure``.
   * - DR-9
     - 512 B blocks, 8 B interleaved guards, offset 3,584, length 2,048, page 0 missing and page 1
       cached: step 1 leaves before step 0.
     - high
     - Steps carry lane and sequence number; a translation miss cancels the lane's younger steps and
       restores its loop state.
     - Bench run ``test=misses``, case ``dr9``.
   * - DR-10
     - Separate guards, 512 B blocks, length 32,768: guard and data translations share a bank on 2
       of every 8 pages, giving 0.8 pairs per cycle.
     - medium
     - Each lane keeps its last data and guard translations; equal indices are read once.
     - Bench run ``test=dr10``.
   * - DR-11
     - Requests A and B issue K1 at edges 1 and 2, a key fill takes the port at edge 3, and A's
       second lookups read B's context.
     - high
     - A 2-entry W1 queue; arbiter order fills, queued K2, replays, new requests.
     - Pipeline model; bench run ``test=misses``.
   * - DR-12
     - A 32-bit translation identifier over 1,024 entries leaves 41 bits of a 64-bit word for the
       address.
     - medium
     - 52-bit physical addresses; a 40-bit frame; a wider fill is an error.
     - Bench run ``test=errors``, case ``dr12``.
   * - DR-13
     - Five requests whose ten keys fall in one KCC set evict each other's keys forever when every
       replay restarts from the first lookup.
     - high
     - Lanes keep their contexts as fills are forwarded to them; one lane may wait on a
       first-lookup miss, so the oldest such request always finishes.
     - Bench run ``test=misses``, case ``set_conflict``; message model.
   * - DR-14
     - An asynchronous reset assertion gated straight into a handshake output changes it inside
       the neighbour's setup window.
     - high
     - Both edges of each reset are synchronised; handshake gates and the internal reset come from
       the same flop.
     - Bench run ``test=resets``; ``signoff`` crossings and slack.
   * - DR-15
     - A 2-bit epoch repeats after four resets, and clearing it at a double reset lets an old fill
       answer a new miss.
     - high
     - Tags outstanding at a core reset stay orphaned until their fill returns; the record is
       cleared only when both resets are asserted, with context fetch flushed.
     - Bench run ``test=resets``; message model.
   * - DR-16
     - With lanes held from K1 to PA, four lanes give exactly 500 requests per 1,000 cycles, and a
       second remap stage or three lanes fall short.
     - medium
     - ``LANES`` chosen for throughput at the final pipeline depth: 5.
     - Bench run ``test=workload`` (figure ``sig_requests_per_kcycle``).
   * - DR-17
     - The pair format did not say what nested or page-split blocks send, nor mark guard bytes in
       a data segment.
     - medium
     - Pair sequences specified for both, with the ``guard_data`` flag and the guard on the last
       piece of a block.
     - Bench case ``nested_pairs``; reference model test of the worked examples.
   * - DR-18
     - A lookup reads a set while an error fill for its key is on the way. The error fill writes
       nothing, so the lookup's compare finds no match and it waits on a tag that was just freed.
     - high
     - The W-stage compare covers fills taken with an error status; a match ends the request with
       one ``fill_error`` pair and no miss.
     - Pipeline model run ``pipe_err_bypass``; bench run ``test=errors``, case
       ``error_fill_meets_w1_miss``.
   * - DR-19
     - A tag counted as outstanding while its miss still sits in the miss output buffer is orphaned
       by a core reset that drops the buffer, and is never freed.
     - high
     - A tag becomes outstanding when its miss is accepted at the port; misses left in the buffer at
       a core reset are dropped and their tags freed.
     - Message model run ``msgs_early_out``; bench run ``test=resets``.
   * - DR-20
     - Two first lookups on two missing keys are admitted with one free tag; the second misses with
       no tag to take.
     - high
     - A lookup is issued, and a translation miss granted, only when the free tags exceed what the
       lookups in flight can still claim.
     - Pipeline model run ``pipe_no_reserve``; bench run ``test=misses`` (all 16 tags in use).
   * - DR-21
     - With new requests ahead of replays, a woken request loses its key to a new request's fill
       before it replays, without end.
     - high
     - Replays go before new requests.
     - Message model run ``msgs_new_first``; bench run ``test=misses``.
   * - DR-22
     - The ``cfg_clk`` tree has about 140 sinks against some 9,800 on ``clk``, so built alone it
       reaches its registers about 200 ps earlier, and every path between the two clocks needs
       hold buffers or loses setup time.
     - medium
     - A chain of buffers at the ``cfg_clk`` root delays its tree to the ``clk`` tree's mean
       register arrival at SS (``flow/balance.tcl``).
     - Runs p09 (206 ps apart without the chain, hold -204 ps after the tree) and p10 (21 ps apart
       with it, hold -49 ps after the tree, +8 ps after repair).
   * - DR-23
     - Macros stacked on another of their master with no gap leave the lower macro's top pin
       (``rdata[0]`` on M4) closer to the upper macro than M4 spacing allows, so that pin has no
       legal route.
     - high
     - Stacked macros stand 0.48 um (10 M4 tracks) apart, and the floorplan check fails a stack
       closer than 0.192 um (``flow/floorplan.tcl``, ``scripts/check_floorplan.tcl``).
     - Run p10, detailed route (five M4 spacing violations that no iteration removed); run p11
       routes clean with the gap.
   * - DR-24
     - The ``clk`` pin is placed by hand off the M5 track grid, and the pin placer puts a CSR pin on
       the next track, too close.
     - high
     - Clock pins go on M5 tracks, and the 4 um of the north edge that holds them takes no other
       pin (``flow/floorplan.tcl``).
     - Run p10, detailed route (``clk`` against ``csr_araddr[5]``); run p11 routes clean.
   * - DR-25
     - Synthesis re-encodes the state machines of the lanes, the PTC and the sequencer (Yosys
       ``fsm``), so the netlist's state registers have no partner in the RTL and the proof that the
       final netlist matches the RTL cannot close.
     - high
     - Synthesis runs without FSM extraction (from run p12), and maps arrays to word registers
       straight after the processes, before any pass can share, widen or re-order their words
       (from run p13), so every flop carries its RTL register's name (``flow/synth.tcl``).
     - Run p11, sign-off rtl check (273 RTL and 299 netlist registers without a partner); run p12,
       the same check (230 and 223, 3,786 registers differing in all); run p13, rtl passes 7 of 7
       (184 of 38,244 compare points rest on random cycles).
   * - DR-26
     - The scan stitching connects each ``scan_out`` port straight to the last flop's output and
       removes the RTL's tied buffer, so four ports have no output buffer.
     - medium
     - Every ``scan_out`` port gets a buffer at its pin after stitching (``flow/place.tcl``). Run p12
       showed the same fault on ``scan_in[2]``, so every ``scan_in`` port now gets one too.
     - Run p11, sign-off electrical check (``scan_out[2]``, ``[3]``, ``[4]``, ``[7]``); run p12, no
       ``scan_out`` port fails, and ``scan_in[2]`` does (port buffers, and 2.0 ps of hold at SS);
       run p13, electrical passes 13 of 13 and hold passes at every corner.
   * - DR-27
     - The VSS feed has 351 bump points against 630 for VDD, and the register files in the
       south-west corner sit far from them.
     - high
     - VDD and VSS bumps alternate on a 20 um array centred on the die (53 and 52 bumps, 1,179 and
       1,314 feed points), as the physical design notes state.
     - Run p11, sign-off ir check (VSS 2.98%, VDD passes); run p12, the ir check passes (VDD
       1.31%, VSS 1.50%).
   * - DR-28
     - KLayout's DEF reader joins a wire whose last segment runs back a few nanometres with no
       extension, and drops the extension of the segment before, so 16 M2 wire ends of the
       database were missing from the GDS.
     - high
     - Those wires came from the database that had lost its patches to extraction (DR-30).
       Streamed from the database written before extraction, the DEF gives no such warning.
     - Run p11, sign-off lvs and drc checks (gds/wires, 16 points, the 16 warnings of the merge);
       with DR-30 mended, lvs passes on the new GDS.
   * - DR-29
     - The shift SDC bounded each reset by 5 ns from its port, so the paths through the registers
       it clears to the handshake outputs, whose own budget is 5 ns, had no time left.
     - medium
     - Those paths are bounded by one 10 ns shift period (``constraints/skr.shift.sdc``).
     - Run p11, sign-off slack (-378 ps in ``shift`` from ``rst_n`` to ``pair_valid``).
   * - DR-30
     - The stage after the detailed route extracted the routes and then wrote the database that
       goes to fill and GDS; extraction drops the router's patches, so the final layout broke
       corner spacing and minimum area where the route had been clean.
     - high
     - ``flow/eco.tcl`` writes the database before it extracts, and the hand-off views write the
       abstract and netlist before extraction.
     - Run p11, sign-off routing check (11,472 corner spacing markers; note: no wire has a patch);
       on the layout rebuilt with the fix, routing, drc and lvs pass.
   * - CG-1
     - Clock gating plan. With ``pair_ready`` high no pair enters the pair skid buffer, so
       ``write_slot`` stays 0, and the gate of entry 0 (enable ``in_valid`` and the entry's turn)
       opens with every pair while its 192 flops load nothing that is read.
     - medium
     - The entry's gate enable is its exact load, ``pair_ready`` included (about 320 ps to spare
       at the gate), and the inner load condition is gone.
     - ``make enable-duty`` (each gate's clock edge rate against the plan's table); sign-off slack
       at SS; the bench's ``pair_ready`` stall runs.
   * - CG-2
     - The request skid gate opened on every accepted request, and the skid's own load condition
       inside it could not change any value, since a word accepted into an open head is never read
       from the skid. The sequencer's ready there comes from two flops.
     - low
     - The gate enable is the skid's exact load, and the inner condition is gone.
     - ``make enable-duty``; sign-off slack at SS.
   * - CG-3
     - Under a gate whose enable is wider than the load, a mutant that widens the enable further
       (``walk_load`` stuck at 1) changes no register and no output, so no test can catch it.
     - medium
     - Exact enables where they are cheap: the pair skid, the request skid and the F1 fill
       registers. The wider enables that stay are power-saving enables in the sense of the mutant
       rules, which replace a mutant proved to change no output.
     - Sign-off mutants (mutants.csv lists each replaced or surviving mutant on a gate enable).
   * - CG-4
     - The load conditions of the lane layout lookup registers and of the replay buffer come from
       the lookup arbiter, about 20 cells deep. As gate enables they reach the gate at about
       1,164 ps, against about 1,138 ps needed at a gate clocked 140 ps after the clock edge.
     - medium
     - The key and layout lookup gates open on any lane's request (``key_request``,
       ``layout_request``, from flops) and the replay gate on a word in the buffer, with the loads
       kept inside.
     - Sign-off slack at SS in ``func``, with the gate enables among the endpoints; the gate
       report of the placed and routed design (``make flow-gates``).
   * - CG-5
     - The gates of the fill and request port words sample ``fill_valid`` and ``req_valid`` with a
       clock about 177 ps ahead of the mean register arrival, while the port registers must keep
       within 55 ps of it. The clocks check counts flop clock pins only.
     - low
     - The two gates are named in the specification and the integration notes as further
       endpoints of those inputs, timed against the same budgets.
     - Sign-off slack (port paths into the gate enables) in both revisions; the ECO revision moves
       the fill pins.
   * - CG-6
     - From an unknown start the flops that feed the gate enables are cleared only at the third
       ``clk`` edge after ``rst_n`` falls, not at the first, so the gated clocks may be unknown
       until then.
     - low
     - The specification states the third edge. The gated registers hold no reset value, so
       nothing else changes.
     - The four-state reset simulation of the final netlist (``make reset-x``).
