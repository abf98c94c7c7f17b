Design review
=============

The plan was reviewed before any design work by readers who had no part in it and who had only the
requirements and the plan. Each finding below was accepted and the plan carries its fix. A second set of
cases was found later by reading the plan and the requirements; those rows are marked R2. The changes
made to the plan during the first layout and synthesis were reviewed the same way, by a reader who had
only the requirements, the plan and the list of changes; those rows are marked R3. The changes of the
closure work (clock structure, SRAM clock schedule, input hold and the benches' SRAM checks) were reviewed
in the same way, and those rows are marked R4. ECO 1 of release 1.1 moves the reset of the APB handshake's
acknowledge from ``rst_n`` to the APB side's reset. It was reviewed from its description, by a reader who
had only the requirements, the plan and that description, before the patch was committed. Those rows are
marked R5, and each of them passes on the ECO's layout (run ``eco1_record``). The power recovery of
release 1.2 adds clock gates in front of register groups and six SRAMs. It was reviewed from its change
description in the same way, before the RTL was written, and those rows are marked R6. The 1.2 GHz speed grade of release 1.3 copies two registers and re-splits the
partition's budgets. Its change description was reviewed in the same way before the RTL was written, and
those rows are marked R7, and each passes in run ``release_1_3_record`` with the project's checks on its
layouts. ECO 2 of release 1.4 adds the HOLD field of CTRL from spare cells on the routed release 1.3 top.
Its change description was read in the same way, by one reader who had only the requirements, the plan
and that description, before the patch was written, and those rows are marked R8. Release 1.5 lays out release
1.4's function again on a die re-sized to 53%, with HOLD in the RTL and the spare cells placed last. Its
change description was read in the same way by one reader, before the floorplan changed, and those rows are
marked R9. Release 1.6 gates the SRAM clocks of banks 4 to 7 in ``pbuf_sw`` by ``ce_in``. Its plan was read in the
same way by one reader, who worked the cases through release 1.5's partition netlist with the gates put in
the buffers' places, before the RTL changed, and those rows are marked R10. The last column names the test or run that covers the row; the ECO targets of rows R5 and R8
(``make eco1-*``, ``make eco2-*``) are those of releases 1.1 and 1.4 and run at their own commits. Rows R1 to R6 pass on release 1.2 (run ``release_1_2_record``
and the project's checks on its final netlists). Every row up to R5 passes on the released designs of releases
1.0 and 1.1 (release run ``release_1``, run ``eco1_record``, and the project's checks on the same final
netlists, recorded in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The page-table SRAMs have no reset. After ``rst_n`` a first read walks an unknown word, and after a
       reset in mid-traffic old entries still point at pages that the cleared bitmap hands out again.
     - high
     - After reset the allocator writes zero to all 256 words of both copies. Every ``req_ready`` stays low
       until the clear ends, and a reset during the clear restarts it.
     - Bench run ``resets`` (reset in mid-traffic, 128 fresh pages mapped, no aliasing). Four-state
       reset simulation with the SRAMs at X.
   * - 2
     - The clamps followed ``CTRL.ISOLATE`` and not the rail, so one write that set POWER and cleared ISOLATE
       opened them before ``sw_pwr_ack`` rose.
     - high
     - A single ON state (ack high, domain reset over, ISOLATE clear) gates the clamps, upper allocation and
       upper accesses.
     - Bench run ``power``. Assertion in the power sequencer that open clamps imply ack high and the domain
       reset ended.
   * - 3
     - Scan shift could toggle the flip-flop behind ``sw_pwr_req`` and drop the rail while the clamps were
       open in test.
     - high
     - In test mode the request is forced high after its flip-flop, the domain clock gate is forced on and
       the clamps open only while ack is high.
     - Scan shift simulation of every chain with a controller model that drops ack and drives X.
   * - 4
     - A core reset in the middle of the power handshake changed the request against the ack.
     - medium
     - Four-phase rule. A core reset drops the request, and the sequencer waits for ack low before it asks
       again, so a core reset power-cycles VDD_SW.
     - Bench run ``power`` with a controller model of random latency that flags any rule break, and
       ``rst_n`` in each phase.
   * - 5
     - Status 3 also answered frees, so upper pages could not be freed once isolated.
     - medium
     - Frees are exempt from status 3. The order is isolate, free the upper pages, wait for ISOLATED, clear
       POWER.
     - Bench run ``power`` (freed upper pages read status 1 after the power cycle).
   * - 6
     - A write stream missed 2.5 lines a cycle, because a first write cost a walk and an update and a free
       held the port until its response.
     - high
     - A pre-picked free page of each half is mapped in the walk's cycle, and a free is posted.
     - Bench runs ``workload`` and ``write_stream`` (FIGURE lines_per_cycle and write_lines_per_cycle,
       goal 2.5 each).
   * - 7
     - Strict alternation of halves gave status 2 with free pages left in the other half.
     - medium
     - Fall back to the other half. Status 2 only when no enabled half has a free page. Wait while free pages
       are only in quarantine.
     - Bench run ``exhaust``. The pipeline model.
   * - 8
     - The bands of the floorplan were taller than the core.
     - high
     - Height table of the floorplan: port band 35 um, arbiter row 30 um, bank row 86 um.
     - Assertion in the floorplan script that every macro and u_sw lie inside the core and no band overlaps
       another. The floorplan check in CI.
   * - 9
     - A cut through the arbiter row carried more bus wires than its tracks.
     - high
     - The lower return mux sits in the bank row, and the buses of ports 0 and 1 run over the lower banks to
       the west edge of u_sw.
     - Global route of the top: 17 gcell edges over the router's adjusted capacity, each with free tracks
       left, so none over its real capacity. Detailed route with no violation at sign-off.
   * - 10
     - With one feed point per bump the estimated drop on VDD_SW exceeded its share.
     - medium
     - Each bump is a 16 um pad on M9 fed at every strap under it, with a dense M8 and M9 mesh. Split 2.0%
       top, 0.4% u_sw.
     - The sign-off IR check at both levels with the pads as sources.
   * - 11
     - The sign-off figure of utilization at the top counts the whole outline of u_sw.
     - medium
     - The target counts cells, taps and macros of both levels over the top's core, measured flat.
     - The floorplan check in CI, on the placed and the final layouts.
   * - R2.1
     - A free is answered before it is applied. Another port that learns of the free and writes the page
       hits its stale cache entry, gets status 0, and the free then unmaps the page.
     - high
     - A request on any port waits at T while a posted free of any port to the same context and virtual
       page is not yet applied. The free stays posted.
     - Bench run ``free_race``.
   * - R2.2
     - ISOLATED, POWER cleared, and before ack falls one write sets POWER and clears ISOLATE. All three
       conditions of the usable state hold while the rail is going down.
     - high
     - The usable state is reached only through the power-up sequence. A request drop has priority over a
       cleared ISOLATE, and the sequencer waits for ack low before it asks again.
     - Bench run ``power``.
   * - R2.3
     - An asynchronous reset assertion reaches some flip-flops of a held APB transfer before a pclk edge and
       others after it, so a corrupt write can cross to the core.
     - high
     - Each reset synchronizer drives the logic through two ordinary flip-flops, so assertion is synchronous
       too.
     - Bench run ``resets`` (presetn and rst_n in each cycle of an APB transfer, write whole or none).
   * - R2.4
     - A first write gets status 2 although the same port freed a page just before, because the free is
       still queued behind others.
     - medium
     - Before status 2 a first write waits until every free posted before it has been applied and has left
       quarantine, then retries.
     - Bench run ``exhaust``. The pipeline model.
   * - R3.1
     - pbuf_sw grew from 86 to 96 um so that a 10 um strip above its banks carries the wires between its
       two channels. By track count the strip adds about 300 tracks to about 760 over the banks, for about
       1,060 wires, so it should still overflow.
     - high
     - None in the plan. The estimate counts fewer tracks than the router finds: the global route of
       pbuf_sw at 96 um had no overflow and its detailed route no violation. The east arbiter row shrinks
       to 20 um and carries only the buses of ports 2 and 3.
     - Global and detailed route of pbuf_sw (runs record). The top's global route across the centre cut.
   * - R3.2
     - The upper return mux is steered from pbuf_sw's own grant pipeline. Checked by path length from the
       grant flip-flop to a west-edge pin, about 250 ps against 370 ps left by the output budget.
     - none
     - None needed.
     - Placed and routed timing of pbuf_sw.
   * - R3.3
     - The clamps stay open in DRAIN. If in-flight upper accesses were counted from the grant, a read held
       at T by a lost arbitration could be sent after the clamps closed, and its data would read zero.
     - medium
     - None needed in the design. A port reports an upper access as in flight from the T register that
       holds its translation to the cycle in which the response register takes its data, and the
       sequencer leaves DRAIN only after two idle cycles.
     - Bench run ``power`` (upper traffic across ISOLATE). Mutation check on the sequencer.
   * - R3.4
     - The bumps are feed points on the M9 straps of each bump's own net under its 16 um footprint,
       not drawn pads.
     - none
     - None needed. The VDD_SW footprints lie inside pbuf_sw.
     - The sign-off IR check with the feed points as sources.
   * - R3.5
     - The register file ignores an APB request that it has not served once it sees the APB reset. A
       request that rises within about three ``clk`` cycles of the reset races the two synchronizers, so
       "dropped" cannot be guaranteed in silicon.
     - medium
     - The interface states the outcome as free in that window: the write is applied or dropped, and no
       response is given either way.
     - Bench run ``resets`` (presetn in every cycle of an APB write).
   * - R3.6
     - With QUEUE_DEPTH 6 the design has about 40,000 cells, not 50,000, so on the planned core the flat
       utilization falls to about 51% against 53%.
     - medium
     - The die is derived again from the measured flat area of the final netlists, at 1.6:1. No logic is
       added to reach the cell count.
     - The floorplan check in CI (utilization counted flat).
   * - R4.1
     - The domain clock gate now stands beside u_sw's west edge. If its row were cut off from the top's
       rails, or joined to VDD_SW, the gate would float or switch off with the domain.
     - low
     - None needed. The gate is placed in a top row that ends at u_sw's halo, on VDD, and the layout
       swaps it for a larger gate of the same function.
     - Sign-off grid, LVS and equivalence of the final netlist, the flat clock tree check and the
       four-state run with the domain off (``checks/isolation``).
   * - R4.2
     - The tree is balanced at SS to the insertion delay that u_sw's timing view states. The two levels
       could part at TT or FF, and a stale view would shift u_sw's latency.
     - medium
     - The top is synthesized and laid out against the views of u_sw's final layout, each corner written
       in a session of its own. Skew is measured over both levels at every corner.
     - ``make clock-latency`` and the flat clock tree check at SS, TT and FF in every mode, and the flat
       timing check across both levels (``checks/flat_timing``).
   * - R4.3
     - The SRAMs inside u_sw come only about 13 ps before its flip-flops, not the planned 50 ps, so their
       data pins need hold delay at FF.
     - medium
     - Accepted and stated in the specification: the partition's three-level tree gives no earlier net
       than its root's. The repair adds the delay, and hold at FF is met.
     - Sign-off hold of pbuf_sw at FF and the hold buffer count in the closure record.
   * - R4.4
     - If the input delays counted from the ideal clock edge, the engine inputs would miss hold only
       because the registers see the propagated latency, and the delay cells would cost real setup once
       the engines balance to the slice.
     - none
     - None needed. Every port budget counts from the mean clock arrival at the registers, as the
       integration notes state, so the delay cells answer the hold uncertainty and the short paths alone.
     - Sign-off's port budget and slack checks at every corner.
   * - R4.5
     - With hold repair mending only the ends under its margin, a gap between the layout's hold
       analysis and sign-off's would no longer be hidden by padding.
     - medium
     - The layout reads the same constraints with the same derates and removes common clock path as
       sign-off does. The 10 ps margin stays.
     - Sign-off hold at SS, TT and FF in every mode, and the flat timing check.
   * - R4.6
     - A bench model of the data SRAM that differs from the kit's could hide a late or missing read.
     - high
     - The model reads the old word on a write, gives no data after an edge without enable and loses
       every word on an unknown control, as the kit's does, and only adds the idle check. The benches also
       pass with the kit's own model.
     - Sign-off bench and mutants at both levels with the model, and a bench run with the kit's model
       (closure record).
   * - R4.7
     - Two expectations of the partition bench (a write slot returns the last read, a port that no bank
       owns returns zero) come from the implementation, not from the interface.
     - low
     - The specification now states both at the boundary of u_sw.
     - Bench ``pbuf_sw_tb`` (seeds 1 to 3).
   * - R5.1
     - The acknowledge can hold through a core reset only if neither synchronizer of the handshake (the
       request's, and the one that follows the APB reset) is cleared by ``rst_n``. If one were, the
       acknowledge would still fall during the reset and a write would be applied twice, as in release 1.0.
     - high
     - None needed in the logic. Both are two-stage synchronizers without reset, and the interface
       document now says that the acknowledge and both synchronizers take no core reset.
     - Bench run ``resets`` (seeds 1 and 2): ``rst_n`` at every ``clk`` offset of APB reads and writes, at 8
       cycles and at random lengths up to 64. It fails on the release 1.0 RTL (``make eco1-bench-release``
       at commit b933053) and passes on the patched copy.
   * - R5.2
     - A write that was served before a long core reset is acknowledged while the register file is still in
       reset, and the reset then clears what it wrote. The plan's rule that no port answers while its logic
       is in reset no longer holds for this one case.
     - medium
     - The interface document states the case. Such an access completes during the reset, a write has
       taken effect once before it, and an access not yet served waits and is applied once after it.
     - Bench run ``resets``: at offsets after the serve, with resets of up to 64 cycles, a read must return
       the answer from before the reset and a written register must read its reset value afterwards.
   * - R5.3
     - ``rst_n`` no longer clears the acknowledge. If the ``clk`` side starts in an unknown state while
       ``presetn`` is released before ``clk`` runs, the acknowledge stays unknown through a core reset.
     - medium
     - ``presetn`` alone sets up the handshake. The interface document and the integration notes require
       it asserted while ``clk`` runs for at least three cycles, and the specification's reset table shows
       that its minimum length covers this.
     - Four-state reset check (``checks/reset_x``) on the ECO's netlist, from unknown with both resets at
       their minimum lengths and both clocks running. A power-on with ``clk`` starting late is not
       simulated.
   * - R5.4
     - The bound on ``pready`` was stated from an edge that could be read one ``pclk`` edge early, and its
       derivation counted the serve and the acknowledge as two ``clk`` edges.
     - low
     - The bound counts from the ``pclk`` edge that first samples ``psel`` and ``penable`` high and from the
       sixth ``clk`` edge after ``rst_n`` rises (release after the fourth or fifth edge, serve and
       acknowledge on the next).
     - Bench run ``resets``: the latest ``pready`` edge is checked at every offset, at random ``pclk``
       phases.
   * - R6.1
     - A translation cache entry's valid bit is also cleared by a shootdown. Behind the entry's gate, which
       opens only on a fill of that entry, a shot-down entry would stay valid, and a later access would hit
       a page that another port has mapped since.
     - high
     - Only the tag and the physical page are gated. The 16 valid bits of each cache stay on the free
       clock with their reset, fill and shootdown terms.
     - RTL equivalence run against release 1.1 (``make rtl-equiv``), in which every register's next state is
       compared. Bench runs ``free_race`` and ``races``.
   * - R6.2
     - A gate whose enable is narrower than its registers' load condition loses updates. The free bitmap is
       also set when a page leaves quarantine, several cycles after the free, in a cycle with no
       allocation or free. An enable of allocate or free alone would lose those pages.
     - high
     - Each gate's enable is its group's whole release 1.1 load condition (for the bitmap: reset, allocate
       or quarantine exit). Single-bit marks with their own set and clear terms are not gated.
     - RTL equivalence run, and its failing copies (``make rtl-equiv-broken``). Bench runs ``workload``,
       ``exhaust`` and ``random``.
   * - R6.3
     - A reset term in a gate's enable that came from the asynchronous ``rst_n`` port, or from the core
       reset inside ``pbuf_sw``, would be an unsynchronized input to a gate's latch, and at power-up of
       VDD_SW the partition's gated registers would miss the domain reset.
     - medium
     - A gate's reset term is the module's own ``rst_n`` input, the same net that the registers' reset logic
       uses: the synchronized core reset at the top and the domain reset in ``pbuf_sw``.
     - RTL equivalence run at both levels, the crossing check of sign-off, and the four-state reset check
       (``checks/reset_x``).
   * - R6.4
     - The SRAM clock gates drive no register, so an equivalence that takes gates as load enables says
       nothing about them. A gate enable that missed a term of ``ce_in`` (such as the page-table clear after
       reset) would stop an access. The page-table enable also comes from the walk's arbitration in the
       same cycle and loses the gate's delay and setup.
     - medium
     - Each SRAM gate takes the macro's own ``ce_in`` net as its enable, inside the SRAM wrapper. The
       equivalence run moves each gated macro back to the free clock with ``ce_in`` ANDed with the gate's
       enable, and proves ``ce_in`` and every other macro pin equal to release 1.1's. The gates' setup is
       timed at every corner.
     - RTL equivalence run (six macros on gated clocks, and a copy with an inverted table enable that must
       fail). Sign-off slack in every mode and corner.
   * - R6.5
     - Neither the equivalence run (which holds ``scan_en`` at 0) nor the locked bench exercises a gate's
       test enable. A gate whose test pin were tied low would stop its part of a chain in shift.
     - low
     - The wrapper connects ``test_enable`` straight to the cell's test pin, and every gate takes ``scan_en``.
     - Scan shift simulation through all 12 chains on the final netlists (``checks/scan_shift``).
   * - R7.1
     - A copy can differ from its original after power-up, after a scan shift or while its clock is gated.
       A head pointer copy that differed would give T one entry's translation with another entry's fields,
       and a page copy that differed would leave a stale translation in one port's cache.
     - high
     - Every copy loads the original's own next value under the same clock, gate and reset. The head
       pointer and its copy are reset and load in every cycle, so they agree from the first edge after
       reset. Each port reads its page copy only while its flag copy is set, and the flag is set only in the
       cycle after the load that also writes the page.
     - Assertions that each copy equals its original, bound into the locked bench's twelve runs
       (``make copy-checks``, which fails on two broken copies in ``make copy-checks-broken``). Bench runs
       ``free_race`` and ``races``.
   * - R7.2
     - An equivalence run that merges a copy into its original cannot see a difference between them, and a
       mutant that breaks one copy could survive the bench.
     - high
     - The run merges a copy only after checking that its next value, clock, enable and reset are the
       original's, bit by bit, and fails on a listed copy that is missing or differs. The rest is proved
       register by register against release 1.2's RTL.
     - ``make rtl-equiv`` (both levels, against release 1.2 and release 1.1) and ``make rtl-equiv-broken``,
       in which a copy with a wrong input fails. Sign-off's mutants, which include the copies.
   * - R7.3
     - The engine and power handshake budgets scale with the period (375, 417 and 334 ps), which assumes that
       the engines and the power controller speed up too, and the read latency may grow to 7 cycles.
     - medium
     - The grade's limits state the budgets as shares of the period (45%, 50% and 40%). The read latency
       stays 6 cycles. Release 1.2 remains the 1.0 GHz grade with the absolute budgets, built from its own
       commit.
     - Sign-off of ``jessamine_pbuf_1g2`` (timing, sdc and goals), bench run ``latency``.
   * - R7.4
     - A trial at global route is no sign-off. OCV, the typical-only SRAM views, IR drop at the higher
       power and the SLVT share can each take the margin that the trial shows.
     - medium
     - The grade is signed off in every mode at SS, TT and FF with the derates of the constraints, the IR
       drop is judged at the grade's power, and the SLVT share is recorded.
     - Sign-off of both configurations in the release run, ``checks/ir_sum``, ``checks/slvt_share``.
   * - R7.5
     - The partition's budgets leave no room for skew between the levels, and the issue inputs could stay
       short on one side whatever the split.
     - medium
     - The split comes from both levels' pin slacks (``make boundary-budgets``), with each side's margin
       recorded. Flat timing across both levels judges the whole path with the real skew.
     - ``make boundary-budgets``, ``checks/flat_timing`` at SS and FF.
   * - R7.6
     - A copy placed by its port moves the long wire to the copy's input, and synthesis could merge equal
       registers back into one.
     - medium
     - Synthesis keeps every register. The placer puts each copy where its paths need it.
     - Netlist count of the copies and the slack through their inputs and outputs, in the speed grade's
       record.
   * - R7.7
     - The core clock becomes 12 times the APB clock instead of 10. Reset lengths in core cycles are shorter in
       time, and the synchronizers have less time to resolve.
     - medium
     - The bench runs at 0.8333 ns against the 10 ns APB clock, so every reset and APB run is at the
       grade's ratio. The resets run needs about 270,000 core cycles there, and its plusargs raise the
       bench's watchdog to 400,000.
     - All twelve bench runs at 0.8333 ns. The synchronizers' MTBF is not computed.
   * - R7.8
     - Spare cells need a stated reason and a supply of their own level, their flip-flops need a clock
       connection, and checks made before they are placed never see them.
     - low
     - Spare gates and flip-flops are placed after global placement at each level, on that level's rails,
       with every input on a tie cell and every output open.
     - ``make spare-check`` (and ``make spare-check-broken``), the project's checks and sign-off on the
       final layouts.
   * - R8.1
     - The edge rule names internal ``clk`` edges that no port shows, so neither a user nor a bench written
       from the interface can place an event at W-1. What holds once the HOLD write has returned
       ``pready`` is not said, and a counter write at W+1 cannot happen through APB.
     - high
     - The interface document gives the rule by event edge and adds what a user sees: after the ``pready``
       of the write that sets HOLD no event changes a counter, so the nine counters read one after another
       give the values of one edge. It states that a counter write cannot meet the last increments.
     - Bench run ``apb``: nine trials find W and C from ACCEPT0-3 and check that every counter fits one edge,
       with events of each counter at offsets -2 to +1 from W and C, and read all nine counters twice after
       ``pready`` while traffic goes on. ``make eco2-bench-release`` shows the run failing on release 1.3.
   * - R8.2
     - HOLD shares byte 0 of CTRL with POWER and ISOLATE, so every write of HOLD also writes them. A write of
       0x4 from ON clears POWER and starts a power-down.
     - medium
     - The interface document tells software to read CTRL and write back POWER and ISOLATE with HOLD, and
       gives the 0x4 case. A CTRL write without ``pstrb[0]`` changes none of the three fields.
     - Bench run ``apb``: HOLD set and cleared by read-modify-write, writes with ``pstrb`` 1110 and 0000
       that leave all three fields, read-back of 0x5 after a write of 0xfffffffd. The power runs pass on
       the patched design. A write of 0x4 from ON is not simulated.
   * - R8.3
     - Only ``rst_n`` is named as HOLD's reset. What ``presetn``, the power sequencer or a power cycle of
       VDD_SW do to it, and what a read right after the core reset returns, are open.
     - medium
     - HOLD is cleared by ``rst_n`` alone, and the interface document says that the other resets and the
       power sequencer leave it, and that an access served in the first cycle after the core reset's
       release reads it clear.
     - Bench run ``apb``: ``presetn`` alone with HOLD set keeps CTRL at 0x5 and the counters still, and a
       CTRL read served in the first cycle after ``rst_n`` reads 0x1. A power cycle of VDD_SW with HOLD set
       and a reset in each cycle of a HOLD write's handshake are not simulated.
   * - R8.4
     - The gate mapping names nets that may not exist as assumed. The reset must be the synchronized core
       reset, the read-back must use the held ``clk`` side address and direction, the write enable must
       include ``pstrb[0]``, and if the ID term's inverter feeds other bits, only bit 2's branch may move.
     - high
     - The wiring stage traces every net back from named registers and stops if a cell on the way is not
       the expected kind: the CTRL fields' own next-state gates give the CTRL write enable (with
       ``pstrb[0]``), its inverse and the core reset in both polarities, and the read tree of bit 2 gives
       the ID term. Only the AND5 input of bit 2 moves, and the inverter keeps its other loads.
     - Sign-off equiv and rtl of the ECO's netlist against the patched RTL, crossings and constrained.
       ``make eco2-spare-check`` against ``eco/eco2/spares.txt``.
   * - R8.5
     - The new clock sink loads one leaf, and the paths into and out of HOLD are two or three gates long,
       so hold at FF is at risk. The only cells left to mend it would be spare buffers.
     - medium
     - The flip-flop joins the ungated leaf of the other CTRL fields. The paths and the leaf are timed at
       SS and FF, before and after.
     - ``make eco2-paths`` (slack through each used spare and the leaf's arrivals), sign-off slack, clocks
       and electrical in every mode and corner, ``checks/clock_tree`` after the new sink.
   * - R8.6
     - "The one non-scan flip-flop" is wrong, since the reset synchronizers are off the chains too. In
       capture HOLD's value is not controlled, and the pulse registers and bit 2 of the read data then
       see an unknown input.
     - low
     - The integration notes name HOLD's flip-flop beside the reset synchronizers as the functional
       flip-flops off the chains, and tell a test program to take it as unknown. No test-mode term was
       added, since that would take another spare gate for a loss that no ATPG run has measured.
     - Scan shift through all 12 chains on the ECO's netlist (``checks/scan_shift``), four-state reset run
       (``checks/reset_x``).
   * - R8.7
     - The frozen table may leave out what the ECO claims is unchanged: the cells and their places, fill,
       the power grid above M7, the partition and the scan order.
     - medium
     - ``[frozen]`` keeps ports, base layers (every cell in its place, fill too), pins, pin order, outline
       and the clock tree with only the new sink excepted. The partition's layout is not touched and is
       signed off again from the same build.
     - Sign-off frozen, drc and lvs of the ECO's configuration, sign-off of ``pbuf_sw_1g2``, and ``make
       eco2-wiring`` (no cell moved, added or removed; the changed layers). A layer-by-layer comparison of
       the two GDS files was not made.
   * - R8.8
     - HOLD held clear must be a state (``hold_q`` at 0), not an input rule, or the loads of POWER and
       ISOLATE with ``pwdata[2]`` high go unchecked. The netlist proof must pair the spare flip-flop with
       ``hold_q`` although it stores HOLD from its D pin and drives it inverted.
     - high
     - The RTL proof takes a copy in which ``hold_q`` is a wire tied to 0, and compares it with release 1.3
       register by register. Sign-off's equiv and rtl compare the ECO's netlist with the patched RTL.
     - ``make rtl-equiv-eco2`` (8,753 registers paired) and ``make rtl-equiv-eco2-broken``, in which a copy
       that also reads POWER at bit 3 fails. Sign-off equiv and rtl. A proof of the ECO's netlist with HOLD
       forced against release 1.3's netlist was not made.
   * - R8.9
     - Mutants that the named tests could miss: the increment gated instead of the pulse register (one edge
       later), NOFREE left ungated, HOLD reset by ``presetn``, partial counter writes blocked while held.
     - medium
     - The bench aims events of every counter at the edges around W and C, loads counters with several
       strobes while held, and matches a counter write and the HOLD write to one ``pclk`` phase so that
       their edges can be compared.
     - Each of these mutants, and HOLD without reset, without pulse gating and read at bit 3, fails the
       ``apb`` run. Sign-off coverage and mutants on the patched design.
   * - R8.10
     - The limits cited are the 1.2 GHz grade's, while the plan sets the core clock at 1.0 GHz. The
       acceptance checks of the final netlist (clamps, the four-state run with VDD_SW off) are not named.
     - low
     - The 1.2 GHz grade is release 1.3's, whose clock the specification gives (section Clocks and resets)
       and the lock holds. The ECO's configuration includes them unchanged, and the project's checks run on
       the ECO's netlist.
     - Sign-off lock of the ECO's configuration, ``make eco2-checks`` (clamps, isolation, reset X, scan
       shift, SLVT, flat timing, clock tree, IR sum, outline).
   * - R9.1
     - At 53% one point of utilization is about 360 um2, so repair buffers, spares and ties can move the
       result out of the band after the die is fixed. A die at 1.6:1 has a core of another aspect, so the
       rectangle whose aspect is judged must be named.
     - medium
     - The die is sized from an estimate of the final area with its spread (19,190 um2 within 150, 52.8%),
       written before the floorplan changed. The outline check names the die as the rectangle of the aspect
       and lists the area by class (macros, cells, taps, spares, ties).
     - ``make check-outline`` on the final layouts, ``make check-outline-broken`` (a short die fails on its
       aspect) and ``make check-outline-earlier`` (release 1.4's layout fails at 50.59%). Sign-off goals
       ``die_area_um2`` and ``die_aspect``.
   * - R9.2
     - The plan's bands do not fit the smaller core, and the band that gives up rows loses tracks: the
       arbiter row carries ports 2 and 3's buses, and the strip above ``u_sw`` holds the turn of those buses
       into its north pins.
     - medium
     - The 14 rows come out of the north port band, whose corners were empty in release 1.4. The bank row
       and arbiter row keep their heights, so the strip above ``u_sw`` stays 19.98 um. The width comes out
       of the walk channel and the gap west of ``u_sw``, which stays over 14 um.
     - The floorplan stage prints each band. The record gives the cells by band against release 1.4
       (``scripts/band_area.py``) and the global-route overflow of both levels. A per-window overflow table
       was not made.
   * - R9.3
     - Spares added to a routed layout can short existing wires with their pins, and routing their ties
       can redraw design nets, which would break the rule that only tie nets are routed and could cost
       timing.
     - high
     - The stage places spares only in free sites clear of the routed M1 and M2 wires, holds every design
       wire while the ties route, moves a spare that a routing violation or an M1 patch of its tie touches,
       stops if a design cell moved, and ends with the router's own check.
     - ``spares.log`` of each level (no design net routed again at either level). ``make spare-cost`` (worst
       slack by group before and after within 0.81 ps, setup at SS and hold at FF each alone). Sign-off drc
       and lvs; the first record run failed drc on a patch under a spare (V0.M1.AUX.3), which the stage now
       avoids.
   * - R9.4
     - A shared tie must leave every other input tied when one input is cut, the fanout limit of a tie must
       be stated, and a top tie must never drive a spare in the partition.
     - medium
     - Each fold of a group has its own tie within 16 inputs, and the router connects each input to the
       tie's net, so a cut removes one pin. Each level places and ties its own spares.
     - ``make spare-tie-trial`` cuts one input on a copy of the final top and the spare check passes with
       the rest tied. ``make spare-check`` checks each input against its listed tie and the fanout;
       ``make spare-check-broken`` fails on a floating input and on a spare over a design cell. DEFs with a
       tie over its fanout or shared with a design cell were not made.
   * - R9.5
     - The 30 um reach must be defined for the narrow channels between banks, where free sites are scarce
       at 53%, and for the spare flip-flops, whose clock pins are tied.
     - low
     - The check samples the rows every 2 um and takes the straight-line distance to the nearest spare of
       each kind. The spare flip-flops' clock pins are tied low and lie on no tree; an ECO that uses one
       connects it to the nearest leaf net.
     - ``make spare-check`` on both final layouts (every kind within 30 um). The distance from each spare
       flip-flop to a clock leaf is not reported.
   * - R9.6
     - More hold buffers at the partition's boundary could land between a ``u_sw`` output and its clamp,
       on VDD with a VDD_SW input.
     - high
     - Every stage holds the ``u_sw`` output nets as wired (``isolation: 514 u_sw output nets held as
       wired`` in each stage's log), so no repair buffers or resizes on them.
     - ``make check-clamps`` on the final top and ``make check-clamps-broken``. Sign-off structure.
   * - R9.7
     - The port hold target needs the estimate's error measured per input, and the partition's inputs must
       hold in every mode.
     - high
     - Each input's hold at its port buffer is listed by the port hold stage (estimate) and by the final
       fast-corner view. The target (20 ps) is the 5 ps floor, 2 ps for sign-off's extraction and 12 ps for
       the worst estimate error at inputs estimated under 25 ps.
     - ``port_hold.txt`` and ``final_hold_ports.txt`` of each level, tabled in the record. ``make
       closure-paths`` gives the port input group in func and scan_shift at FF from sign-off's parasitics.
   * - R9.8
     - The repair stage's hold figure and the final fast-corner view must agree, and the stop on the final
       view must be seen to fail.
     - high
     - The cause was the port budgets' reference pin, picked before wires were read and shared by both
       corners. Every stage now names each corner's reference after its wires are read. The final layout's
       fast corner is timed alone and the flow stops under 5 ps.
     - ``final_hold.log`` of each level against the repair stage's closing figure. ``make final-hold-earlier``
       on release 1.4's partition stops at +2.34 ps. Only the functional mode is timed by the flow; sign-off
       covers the others.
   * - R9.9
     - HOLD shares byte 0 of CTRL with POWER and ISOLATE, and its behaviour under each reset and during a
       power-down must be stated.
     - medium
     - The interface document (Registers) gives HOLD's reset by ``rst_n`` alone, its write with POWER and
       ISOLATE, and that it does not stop requests, walks or the power sequence. Release 1.5 does not change
       the function.
     - Bench run ``apb`` (``presetn`` alone keeps HOLD, a read right after ``rst_n`` reads it clear) and
       sign-off faults ``hold_without_reset`` and ``pulses_not_held``. A power cycle of VDD_SW with HOLD set
       is not simulated.
   * - R9.10
     - HOLD's flip-flop joins a ``clk`` chain, which changes the chain lengths for test, and holding HOLD
       clear must not hide a wrong reset or load.
     - medium
     - HOLD's flip-flop is on chain 2 at position 391 of 950. The integration notes give the chain lengths.
       The proof against release 1.3 ties HOLD to 0 as a wire, and the proof against release 1.4 compares
       HOLD's register itself.
     - ``make check-scan-shift`` through every chain of the final netlists. ``make rtl-equiv`` against
       release 1.4 (8,754 registers) and ``make rtl-equiv-broken``. A wrong reset of HOLD is caught by the
       bench (fault ``hold_without_reset``), not by the proofs.
   * - R9.11
     - The bumps move with the die, so the VDD_SW bumps, the feed points and the drop change.
     - medium
     - The bumps stay on a 50 um grid centred on the die. Both VDD_SW bumps stay over ``u_sw``, and the
       configuration takes the new feed points from the floorplan stage.
     - The record tables each bump's rail and feed points against release 1.4. Sign-off ir and lvs, and
       ``make check-ir-sum``.
   * - R9.12
     - Every pin and the footprint move, so a chip built for release 1.4 cannot take release 1.5 unchanged.
     - high
     - The integration notes give the new footprint and the pin moves by edge, and name release 1.4's
       commit for a chip that keeps the old one.
     - ``make pin-moves PINS_EARLIER=FILE`` against release 1.4's pin list (every pin keeps its edge, layer
       and order; a copy with two pins swapped fails). ``make handoff-check`` reads the new views back.
   * - R10.1
     - Each gate's clock pin loads the partition's clock port net with 2.20 fF at SS, against 0.54 fF for
       the BUFx4 that it replaces, so the net grows from 26.6 to about 33 fF. With the port's driver that
       sign-off assumes, the macro clocks come 7.0 to 11.5 ps later at SS, not sooner as the plan said, and
       hold at the SRAM inputs at FF falls to +9.6 to +13.7 ps, under the flow's 15 ps aim there, so hold
       buffers are added in front of the SRAMs.
     - medium
     - The gates stay on the clock port's net at the macros' clock pins. A trial with the gates beside the
       clock port cut the net to 14 fF but clocked the macros later and put 136 hold buffers in front of
       the SRAM inputs, and a trial with one BUFx4 ahead of the four gates missed setup in the flow. The
       slower port also costs setup at the partition's inputs, so the post-route hold repair now keeps
       the setup margin and the repair aims at 25 ps. The hold buffers in front of the SRAM inputs are
       counted against release 1.5's 22.
     - Run ``record_1_6`` (``runs/sram_gating.rst``): SRAM input hold at FF +12.1 to +21.6 ps by bank,
       31 hold buffers in front of the SRAM inputs by ``make power-breakdown`` (a miss against 22), the macros
       44.8 to 53.0 ps ahead of the partition's flip-flops at SS by ``make check-clock-tree``, and the
       partition's setup +39.7 ps.
   * - R10.2
     - Sign-off counts ``u_sw`` at the power of the partition's own run, whose upper banks are enabled in 20
       to 33% of cycles, while the top's streaming workload enables each in 33.8%. On that workload the
       gates save 8.56 mW rather than 9.55 mW, so the top draws about 1 mW more than sign-off states, and
       the drop at streaming power is about 1 mW of current low in ``u_sw``.
     - low
     - The README gives the top's power as sign-off counts it and the gating estimate's figure for the
       streaming workload beside it. The drop keeps more than 1% to its summed limit, so the missing current
       does not change the result.
     - ``make gating-estimate`` prints both savings. Sign-off power and ir and ``make check-ir-sum`` in run
       ``record_1_6``: 64.64 mW, summed drops VDD_SW 1.11% and VSS 1.40%. The streaming figure is not
       measured.
