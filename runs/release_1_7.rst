NOFREE, resets at the ports and chain ends (release 1.7)
=======================================================

Release 1.7 mends three faults of release 1.6, two in the RTL and one in the scan stitch, and lays out both
levels again. The partition's RTL did not change and its layout came out equal to release 1.6's. The top's
first layout failed in its ECO stage, and a fanout limit at placement mended that.

The faults
----------

NOFREE counted at most one status-2 answer per cycle. Both walk lanes can decide status 2 at one edge, but
``pbuf_walk`` ORed the two decisions into one bit, which ``pbuf_alloc`` registered and ``pbuf_regs``
counted as one. The walk now passes the number of decisions (0 to 2), the allocator registers it as two
bits, and the register file steps NOFREE by one or two, with the HOLD rule and the write-wins rule as before.

A port accepted a request, and the APB slave completed an access, at the edge at which a reset cleared the
logic behind it. The reset synchronizer asserts the logic's synchronous reset from the second edge after the
pin falls, and ``ready_q`` in ``pbuf_port`` and ``pready_q`` in ``pbuf_apb`` were cleared only by the third,
which also cleared the request queue or the handshake. ``req_ready`` and ``pready`` are now those registers
gated with the synchronized reset, so both are low from the second edge.

The synchronizer pattern of the scan stitch and of the floorplan target check, ``u_[a-z]+_sync\.stage0_q``,
took no underscore and missed ``u_regs.u_apb_reset_sync.stage0_q``, which sits on a ``clk`` chain. It is
now ``u_[a-z_]+_sync\.stage0_q``, which matches the first stage of all three synchronizers on chains. The
stitch used to move only the last flop one place up; since ``u_regs.u_apb_reset_sync.stage0_q`` and
``u_regs.u_req_sync.stage0_q`` sit side by side on chain 2 (positions 767 and 768 of 950 in this release), it
now moves the last flop that is no synchronizer's first stage to the end.

Tests before the mend
---------------------

The bench gained three cases and two port checks for every run. ``nofree_multi`` maps all 128 pages and
refuses first writes on every pair, triple and the quad of ports at one edge, and at edges 1 to 3 apart,
and compares NOFREE with the number of status-2 answers. ``reset_ready`` drops ``rst_n`` at ten phases of a
``clk`` cycle with shallow, deep and mixed queues kept up on every port, and ``apb_reset_ready`` drops
``presetn`` over every ``pclk`` cycle of back-to-back accesses at five phases. The port checks fail any
``req_ready`` high from the third ``clk`` edge after ``rst_n`` falls to the end of the page-table clear, and
any ``pready`` high from the third ``pclk`` edge after ``presetn`` falls to the fourth after it rises.

Sign-off takes at most twelve bench runs (its design check failed a list of fifteen in CI), so the three
cases run at the end of the ``exhaust``, ``resets`` and ``apb`` runs. Each also runs alone under its own
``+test`` name. The bench built on release 1.6's RTL (commit a9fdca4) fails as follows:

::

   test=exhaust       BENCH FAIL (15 errors)
     ERROR cycle 16814: NOFREE went from 0 to 1 after 2 status-2 answers on ports 0011 0 cycles apart, expected 2
   test=resets,...    BENCH FAIL (20 errors)
   test=apb           BENCH FAIL (13 errors)
     ERROR cycle 354: req_ready 1111 with req_valid 0000 for clk edge 3 after rst_n fell, expected low while the core is in reset
   test=power,seed=1  BENCH FAIL (6 errors)
   test=power,seed=2  BENCH FAIL (7 errors)

Run alone on release 1.6's RTL, ``reset_ready`` reported ``req_ready 1111 with req_valid 1111 for clk
edge 3 after rst_n fell``, and ``apb_reset_ready`` failed 5 of its 40 falls with ``pready 1 for pclk edge 3
after presetn fell``. With three ports at one edge NOFREE rose by 2 and with four by 2. With the mended RTL
all twelve runs pass in 13.0 s together, with the figures unchanged (3.456, 3.044, 6).

``make check-chain-end-broken`` (a CI step) rewires the placed top so that chain 2 ends on
``u_regs.u_apb_reset_sync.stage0_q`` and demands that the floorplan target check fail on that line alone.
On a rebuild of release 1.6's placed top (commit 02356a3) the new check failed as it must, and release
1.6's own check passed the same broken layout. Release 1.6's chains do not end on a synchronizer: the flop
is 747th of 950 on chain 2. The chains are stitched only at placement, so the final layouts keep that order.

The top's first layout
----------------------

Run ``layout_1_7a`` built both levels at commit 9d01f39. The partition's final DEF was byte-equal to release
1.6's. The top's ECO stage stopped after three rounds of its router with 93 violations, all within 10 um of
the north-west corner of ``u_sw`` (around 142, 100 um): shorts, cut spacing and end-of-line spacing on M3 to
M6.

The cause lay two stages earlier. After global routing 13 endpoints were up to 15.5 ps under (release 1.6:
+20.1 ps), every one through the same net, port 2's T-stage load enable:

::

   221  140.29   74.07   28.22  862.24 ^ _28417_/Y (CKINVDCx20_ASAP7_75t_SL)
     1    0.56   27.15  222.59 1084.83 ^ _36568_/Y (AO32x1_ASAP7_75t_R)
   ...
                                -15.48   slack (VIOLATED)

One cell drives 221 registers, and once global routing detoured the net its far end came about 200 ps
late. The route stage's setup repair closed the few-cell steps to one endpoint and then resized 8,011 cells
and added 6,689 buffers (+1.6% area). The incremental global route that followed left an overflow of 14,850
(release 1.6: 47), most of it north of ``u_sw`` between x = 120 and 170 um, and 869 of the placement's slew
buffers stood in the 16 by 14 um window at that corner against 225 in release 1.6. Release 1.6 had nets of
the same kind (one of 254 loads), but its placement kept them short.

The top's placement repair now keeps a fanout limit of 64 (``place_max_fanout``), which splits the ten data
nets above it, the four ports' T-stage enables among them, into buffer trees at placement. The partition
takes no limit. In a copy of the build the limit gave:

.. list-table:: The top's route and ECO stages before and after the fanout limit
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``layout_1_7a``
     - ``record_1_7``
   * - Worst setup after global routing
     - -15.5 ps, 13 endpoints
     - +4.8 ps
   * - Route stage's setup repair
     - 8,011 resized, 6,689 buffers
     - 6 resized
   * - Overflow after that repair
     - 14,850
     - 7
   * - ECO stage
     - 1,120 hold buffers, 93 violations left
     - 592 hold buffers, routed clean at once

The ECO's power recovery was taken back in both (``WNS 18.413``, under its 20 ps margin), so the top keeps
its setup slack and draws more than release 1.6, whose recovery went through.

Sign-off
--------

Run ``record_1_7`` is ``make signoff SIGNOFF_FLAGS=--record`` at commit 674bc6d, in the copy of the build
that the fanout limit was tried in (every stage's inputs are those of that commit):

::

   SIGNOFF PASS pbuf_sw_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jessamine_pbuf_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table:: Release 1.6 against run ``record_1_7``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - ``record_1_7``
   * - Power at TT, ``pbuf_sw`` / top
     - 22.30 / 64.64 mW
     - 22.30 / 65.10 mW
   * - Setup at SS, ``pbuf_sw`` / top
     - +39.7 / +31.8 ps
     - +39.7 / +39.7 ps
   * - Hold, ``pbuf_sw`` / top
     - +8.9 / +8.2 ps
     - +8.9 / +8.2 ps
   * - Flat timing, setup / hold
     - +31.8 / +6.4 ps
     - +39.7 / +7.2 ps
   * - Top cell area, wire
     - 5,971 um2, 483,226 um
     - 6,056 um2, 476,165 um
   * - Top scan flip-flops on ``clk`` chains
     - 8,545
     - 8,547
   * - Clock insertion and skew at SS (``checks/clock_tree``)
     - 330.9 / 60.2 ps
     - 322.9 / 54.9 ps
   * - Summed IR drop, VDD / VDD_SW / VSS
     - 1.26 / 1.11 / 1.40%
     - 1.28 / 1.11 / 1.39%
   * - Utilization, SLVT share
     - 52.30%, 3.6%
     - 52.53%, 6.1%
   * - Spares, top / ``pbuf_sw``; worst change of slack by group
     - 1.59% / 1.54%; 0.76 ps
     - 1.66% / 1.54%; 0.08 ps
   * - Coverage, mutants of the top
     - 99.7 / 99.2%; 93.3 / 100%
     - 99.7 / 99.2%; 93.3 / 100%

The SLVT share rose because the power recovery, which moves cells to higher thresholds, was taken back. The
same build's project checks passed: clamps (514 of 514 nets), isolation, reset, scan shift through all
twelve chains, SLVT share, flat timing, clock tree, summed IR, outline and the contact check (none on either
die). So did the partition's RTL equivalence with release 1.5 and its failing copies, the gate mutants, the
copy assertions in all twelve bench runs, the spare checks with their failing DEFs, the spares' cost table,
the shared-tie trial and the read-back of the hand-off views.

No chain of the final top ends on a synchronizer's first stage. The three stand at positions 767 and 768 of
chain 2 and 1 of chain 9, and the chains hold 949 or 950 flip-flops on ``clk`` (86 on ``pclk``). The pins of
the final top were compared, pin by pin, with those of release 1.5's floorplan rebuilt at commit f25f590:
all 1,231 stand at the same places. Release 1.6's 93 west pins had stood one M6 track north of them, and a
rebuild of release 1.6's floorplan at 02356a3 shows the same track.

Release run
-----------

Run ``release_1_7`` is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 8e511bf with
an empty ``build/`` (75 minutes):

::

   SIGNOFF PASS pbuf_sw_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jessamine_pbuf_1g2: 31 passed; not applicable: frozen, antenna, rebuilt

Its final DEFs of both levels, and the top's placed, routed and ECO DEFs, are byte-equal to run
``record_1_7``'s, its figure lines are equal, the project's checks and the other steps of ``make signoff`` passed, and its layout
pictures are equal to the committed ones. ``make checks-broken`` on that build then showed each of the
project's checks failing on its broken input. CI from a clean clone of commit e927fa9: 16 passed, 0 failed,
914 s over its steps (a run of ``make checks-broken`` shared the machine).

Not met or not checked
----------------------

- The top's RTL is not proved against an earlier release, since its function changed on purpose. The
  partition's RTL is proved equal to release 1.5's.
- The bench's new cases do not reach a status-2 decision on the edge of a NOFREE write or of a change of
  HOLD, status 2 on several ports while the upper half is disabled, writes or frees in flight at a core
  reset, a core reset during the page-table clear, or engine traffic during an APB reset. Their resets rise
  only at a falling clock edge.
- The ECO's power recovery was taken back whole, so the top draws 0.45 mW more than release 1.6. Recovery to
  a lower margin was not tried.
- The fanout limit mends the nets that caused the first layout's failure. The route stage's repair still
  resizes and buffers widely when its few-cell steps leave a miss, and that was not changed.
- The SRAM-input hold buffers of the partition (31 against 22) and every other open item of release 1.6
  stand, since the partition is unchanged.
