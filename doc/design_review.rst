.. ============================================================================
.. design_review.rst  review findings and their coverage
.. ============================================================================

===========================
Cringle-FCU design review
===========================

1 Findings
==========

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by reviewers who had no part in it. Each
finding below gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. A testbench run is named
as `bench:TEST` (partition) or `top:TEST` (top), after its `+test` argument.
A run named in a cover has its record in `runs/`.

1.1 First review
----------------

The first review's findings are listed below.

====  ==========================================  ========  ======================================  ==================================
Item  Failing case                                Severity  Fix                                     Cover
====  ==========================================  ========  ======================================  ==================================
R1    reports held valid admit 4 port cycles of   serious   fixed 4-cycle frame, ready only in the  top:depth (`depth_flag_cycles`,
      work in 3, so flags lag without bound and             slot before a read slot, register       sweep still 256 cycles)
      the sweep never gets the port                         access in unused report pairs
R2    a depth-8 buffer that also holds the skew   serious   skew held in a `core_clk` store after   bench:skew at both lane-clock
      drops word 8 of the early lane                        the buffer, depth derived from the      extremes, specification 7.1
                                                            pointer round trip
R3    the link-up zero pass erases the first      serious   `upd_ready_L` low while the link is     bench:basic, top:linkup
      update after alignment                                masked, 8-entry partition queue
R4    a one-sided drop, a core reset or a CRC     serious   re-send request on link-up and after a  top:lane_reset, top:core_reset,
      error leaves a stale table                            CRC error; a received request marks     top:crc_error, bench:errors
                                                            every block
R5    one transmit never ready stops every link   serious   stall after 4 token intervals, left     bench:stall, top:stall
                                                            out of the broadcast ready, re-send
                                                            when it drains
R6    partition port budgets use the whole        serious   650 ps cell bus budgets from the mean   flat timing; before routing the
      boundary cycle, so the flat path fails                arrival, 560 ps lane data at the pin    hop u_port_3 to u_port_4 has
                                                                                                    +470.1 ps (ideal clocks)
R7    the spine cannot carry its horizontal       serious   spine about 70 um high                  top global route, run
      wires at 50 um                                                                                fcu_clean_signoff: 37 overflow
                                                                                                    edges (M4 18, M6 13); detailed
                                                                                                    route 27 markers at the bank 3
                                                                                                    and 4 SRAM corners (open); run
                                                                                                    fcu_top_spread_probe: 0 edges
                                                                                                    with the SRAM row spread
R8    the IR split does not follow the SRAM       serious   0.5% partition and 2.0% top, dense      signoff ir, run
      power                                       estimate  feed points over the SRAM row           fcu_clean_signoff: partition
                                                                                                    0.369%, top 1.770%, sum 2.139%
R9    a gated valid flop repeats the last cell    minor     valid flop clocked every cycle, only    bench:cells
                                                            the payload gated
R10   a register write to the local state         minor     the write replaces the profile fields   top:depth
      clears a report's flag                                only, in one read and write-back pair
R11   the merge-state port has no free cycle      minor     write back changed words only, re-send  top:sweep (with register reads)
                                                            marks in a register
R12   a token interval below 39 sends too fast    minor     interval clamped at 39                  top:registers, bench:workload
R13   `cfg_clk` leaves arrive about 170 ps        minor     hold delay budgeted on the few          hold at FF in one-corner
      before the `core_clk` leaves                          registered crossing bits                sessions; run fcu_clean_signoff:
                                                                                                    signoff slack met, flat timing
                                                                                                    at FF cfg_clk +13.1 ps
R14   the partition outline was given two ways    minor     one outline from the first synthesis    floorplan check in CI
R15   the lane clock budget had no margin         minor     280 ps partition tree with the          clock script on the flat
                                                            multiplexer                             hierarchy before routing:
                                                                                                    lanes 171 ps
====  ==========================================  ========  ======================================  ==================================

1.2 Second review
-----------------

The second review worked further cases through the plan. Each held for the
plan, and the specification now carries the fix.

====  ==========================================  ========  ======================================  ==================================
Item  Failing case                                Severity  Fix                                     Cover
====  ==========================================  ========  ======================================  ==================================
S1    two units confirm a lost route to each      serious   a configured downstream bit per link;   top:downstream
      other for ever, because the merge counts              only downstream links count in both
      every up link                                         merged results
S2    lane 1 of a valid update can equal the      serious   the pattern's top byte is no message    bench:spare
      alignment word, so the link goes down                 type, and the sender sets bit 48 when
      again on every re-send                                lane 1 would equal the pattern
S3    local flags power up random and software    serious   every local-state and merge-state       top:core_reset (random SRAM start)
      cannot clear them                                     word written after core reset, ports
                                                            held until done
S4    a re-send request lost to a CRC error       serious   a CRC error also posts a re-send        bench:errors, top:crc_error
      leaves the table empty                                event
S5    the 3-word store overflows at 3 words of    serious   5-word store, skew error only on a      bench:skew (lane phases swept)
      skew when the pointer crossings differ                sixth word
S6    a lane reset changes synchronous-reset      serious   two plain flops after each reset        reset window checks of
      inputs of running core logic mid-cycle                synchronizer                            bench:resets and top:core_reset,
                                                                                                    four-state reset simulation
====  ==========================================  ========  ======================================  ==================================

1.3 Protocol check
------------------

The Murphi models of the link table protocol (Cringle-FCU link protocol
check) found the cases below. Each held for the interface as first written.

====  ==========================================  ========  ======================================  ==================================
Item  Failing case                                Severity  Fix                                     Cover
====  ==========================================  ========  ======================================  ==================================
C1    a corrupted re-send request leaves the      serious   the S4 fix                              make model, top:crc_error,
      requester's table stale                                                                       bench:errors
C2    two units keep a withdrawn route alive      serious   the S1 fix                              make model, top:downstream
C3    a receive side goes down and up before the  serious   `upd_ready_L` low while an event of     make model (partition variant),
      top takes the down, so a re-sent update is            the link waits at the top               top:linkup, top:lane_reset
      erased by the zero pass
C4    an update taken in the cycle of the         serious   the link-up flushes the link's          make model (partition variant),
      link-down is written after the zero pass              crossbar entries before its zero pass   top:linkup, top:lane_reset
====  ==========================================  ========  ======================================  ==================================

1.4 Clock structure change
--------------------------

Moving the core and lane clock multiplexers from the partition to the top
(specification section 2) changed the clock structure after RTL freeze. It
was reviewed from the requirements, the plan and the change alone by a
reviewer who had no part in it. The findings below held for the change as
first written.

====  ==========================================  ========  ======================================  ==================================
Item  Failing case                                Severity  Fix                                     Cover
====  ==========================================  ========  ======================================  ==================================
K1    synthesis shares one test_clk gate among    serious   each multiplexer is a kit AO22 with     flat timing in mode shift at FF;
      all 34 multiplexers; its net is constant              its own inverter; the lane              clock tree stage log
      in mode func, so nothing buffers it, and              multiplexers take the selected core
      lane pins reach test_clk up to 490 ps                 clock, joined by the tree stage to a
      after the core_clk pins in mode shift,                buffer on each partition's core_clk
      breaking hold on the unlatched joins from             pin net
      one partition chain to the next
K2    the scan shift script needs a test_clk      moderate  the partition is shifted on its core    port scan shift, its bad case
      port on the partition                                 and lane clock ports
K3    the raw cfg_rst_n gate reaches the slave's  moderate  the state machine reads the             flat timing, crossings, top bench
      state machine, and its arc to the valid               registers; the arc to the two
      outputs meets a 600 ps bound minus a                  outputs is a false path with its
      1,000 ps output delay                                 reason in both SDC files
K4    the core multiplexer drives one more root   moderate  AO22x2 in the multiplexer               clock tree stage, cfg_clk row of
      buffer, about 15 ps more on cfg_clk                                                           the clock report
K5    the partition's tree figures in the top's   minor     the top's tree stages read them from    tree stage log, run record
      flow might still hold the old multiplexer             the clock-tree arcs of the partition's  `fcu_top_clock_mux`
                                                            view (121.0 to 148.7 ps at core_clk,
                                                            SS); the fixed 200 to 250 ps of the
                                                            partition's tree stage stood about
                                                            90 ps high
K6    the change builds only with its bench       minor     landed together                         CI
      edits
====  ==========================================  ========  ======================================  ==================================

2 Limits of the covers
======================

RTL simulation has no wire delay, so S5 is covered by the lane phases and rates
that the testbench sweeps, not by unequal pointer delays. The Gray bus bounds of
the constraints and the per-bus report from flat timing cover the delays.

The models hold C3 and C4 in the partition, while the design holds them at the
top. The top's variant was not model-checked and rests on the testbench runs
named above.
