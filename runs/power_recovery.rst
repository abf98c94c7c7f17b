Power recovery: release 1.2
===========================

Release 1.1 met every target at 83.7 mW on the sign-off workload (random-page streaming on four ports,
TT corner, ``clk`` at 1 GHz). Release 1.2 is a new implementation from the RTL with the same function,
clock, outline, pins, port budgets and bench, and 62.2 mW on the same workload. Every figure below comes
from run ``release_1_2_record`` (``make signoff SIGNOFF_FLAGS=--record``) unless it names another run;
release 1.1's come from run ``eco1_record``. Run ``release_1_2`` (``SIGNOFF_FLAGS=--release`` from a clean
checkout of commit a367c78 with an empty ``build/``, 55 minutes) gave SIGNOFF PASS at both levels with
every figure equal to the record, and the project's checks, the RTL equivalence, the gate mutants and the
hand-off read-back passed in it. The full tables are ``runs/power_breakdown_1_1.rst`` and
``runs/power_breakdown_1_2.rst``, written by ``scripts/power_breakdown.py`` from sign-off's instance table,
activity and configuration with the stage layouts, and checked to add up to sign-off's ``power_mw``.

Where release 1.1's power went
------------------------------

Sign-off adds the specification's fixed figure to each SRAM (3 mW a data macro, 1 mW a page-table
macro), whatever the macro does, and counts ``u_sw`` at the power of the partition's own run. At the top
that is 14.0 mW of fixed SRAM power and 28.5 mW for ``u_sw``, of which 12.0 mW is fixed SRAM power again.
Of the 83.7 mW, 26 mW could not move.

.. list-table:: Power by group, top and partition (mW)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Group
     - Top 1.1
     - Top 1.2
     - Change
     - pbuf_sw 1.1
     - pbuf_sw 1.2
     - Change
   * - Flip-flops
     - 11.244
     - 6.372
     - -4.872
     - 1.509
     - 0.684
     - -0.825
   * - Clock gates
     - 0.006
     - 0.164
     - +0.158
     - 0.000
     - 0.021
     - +0.021
   * - Clock tree buffers and inverters
     - 4.920
     - 2.183
     - -2.737
     - 0.696
     - 0.265
     - -0.431
   * - Other buffers
     - 5.911
     - 4.504
     - -1.407
     - 2.044
     - 1.671
     - -0.373
   * - Inverters and other logic
     - 1.835
     - 2.074
     - +0.239
     - 0.806
     - 0.621
     - -0.185
   * - SRAMs, timing view
     - 17.368
     - 6.249
     - -11.119
     - 11.407
     - 11.416
     - +0.009
   * - SRAMs, fixed figure
     - 14.000
     - 14.000
     - +0.000
     - 12.000
     - 12.000
     - +0.000
   * - ``u_sw``, its own run
     - 28.461
     - 26.678
     - -1.783
     -
     -
     -
   * - Total (sign-off ``power_mw``)
     - 83.747
     - 62.223
     - -21.524
     - 28.461
     - 26.678
     - -1.783

Leakage is 0.80 mW at the top in both releases (TT), and was not a target.

The causes, read from the tables and the activity:

- **SRAM clock pins.** The SRAM timing views charge 1.345 pJ for each clock edge, rising and falling,
  with no condition on ``ce_in``, so each macro drew 2.7 mW at 1 GHz whatever its duty. ``ce_in`` was high
  in 34% of cycles at banks 0 to 3, 36% and 25% at the two page-table copies (activity of the workload),
  and in 33%, 28%, 23% and 20% at banks 4 to 7 on the partition's own bench.
- **The page-table SRAMs' 2.8 mW** (against the plan's 1 mW) is that per-edge charge. The plan's 1 mW is the
  fixed figure, which sign-off adds on top.
- **Why each partition SRAM seemed to draw twice what a lower bank did.** Neither workload nor enables:
  the partition's figure includes the 3 mW fixed figure of each macro, and the lower banks' 2.9 mW was
  their timing-view power alone. Each data macro draws 2.7 to 2.9 mW by its view plus 3 mW fixed at either
  level.
- **Flip-flops.** 8,582 at the top drew 11.2 mW, 1.31 uW each, and the translation cache entries, whose
  data hardly moves, 1.13 uW each, so nearly all of it was clock-pin power paid in every cycle. The only
  clock gate was the partition's domain gate.
- **Buffers.** 16,269 buffers at the top against 34,302 synthesized cells. Counted by the stage that
  inserted them:

.. list-table:: Buffers of the top by inserting stage (release 1.1 and 1.2)
   :header-rows: 1
   :widths: 44 28 14 14

   * - Stage and cause
     - Names
     - 1.1
     - 1.2
   * - Timing-driven global placement, its repairs kept
     - ``rebuffer*`` (before the port buffers)
     - 11,237
     - 0
   * - Setup repair after placement
     - ``rebuffer*``
     - 2,651
     - 1,109
   * - Slew, fanout and wire length repair after placement
     - ``load_slew*``, ``max_length*``
     - 76
     - 5,155
   * - Port buffers
     - ``input*``, ``output*``
     - 712
     - 1,221
   * - Clock tree
     - ``clkbuf*``
     - 631
     - 491
   * - Hold repair after the clock tree
     - ``hold*``
     - 150
     - 644
   * - Input hold chains
     - ``port_hold*``
     - 622
     - 1,009
   * - Hold repair after routing and on extracted wires
     - ``hold*``
     - 104
     - 923
   * - Other (synthesis, setup repair after the tree)
     -
     - 86
     - 17
   * - Total
     -
     - 16,269
     - 10,569

Global placement's timing mode buffered and sized the design at each of its timing iterations and kept
the changes once overflow fell below its threshold, so 69% of the buffers were placed before any repair
step ran, and stayed. In the partition 307 of its 340 late hold buffers sat in front of SRAM inputs,
because its SRAM clocks came only 13 ps ahead of its registers.

Each change and its estimate
----------------------------

Each estimate was made from release 1.1's tables and the measured load enable duty before the change
(``make enable-duty``, run on release 1.1's RTL), and stands as a goal in the configurations. The
estimates took 1.13 uW as the saved clock power of each flip-flop for each cycle that its gate is closed.

.. list-table::
   :header-rows: 1
   :widths: 30 30 18 22

   * - Change
     - What the report called for
     - Estimate
     - Result
   * - Clock gates on the SRAM clocks of banks 0 to 3 and both page-table copies, enabled by ``ce_in``
     - SRAM timing-view power, 17.4 mW at the top for 34% and 30% enables
     - 10.8 mW
     - 11.1 mW (17.4 to 6.2)
   * - Clock gates on register groups at the top (109 gates, 6,149 flip-flops)
     - Flip-flops 11.2 mW and clock tree 4.9 mW, paid every cycle
     - 6.0 mW flops, 1.4 mW tree, less 0.5 mW for gates: 6.9 mW
     - flip-flops, tree and gates 16.17 to 8.72 mW, 7.5 mW; the 6,152 gated flip-flops 7.56 to 2.51 mW
   * - The same in ``pbuf_sw`` (8 gates, 1,060 flip-flops)
     - Flip-flops 1.5 mW and tree 0.7 mW
     - 1.2 mW
     - 28.46 to 26.68 mW, 1.78 mW with the changes below
   * - Placement repairs taken back after each timing iteration
     - 11,237 buffers, 4.0 mW, kept from global placement
     - none written before the change
     - other buffers at the top 5.91 to 4.50 mW; 16,269 to 10,569 buffers in all
   * - Partition SRAM clocks taken from the clock port's net
     - 307 hold buffers in front of SRAM inputs; the root buffer as the worst VSS point
     - none written before the change
     - partition hold buffers 342 to 49; VSS drop 0.39% at its root buffer
   * - Top power on the workload
     - 83.7 mW
     - 65 to 67 mW (goal at most 67.0)
     - 62.223 mW

The first configuration split the register gates' estimate into a sequential (at most 5.7 mW) and a
clock group (at most 4.1 mW) at the top, and a sequential group (0.6 mW) in ``pbuf_sw``. The first trial
layouts measured 6.37 and 2.35 mW at the top and 0.68 mW in the partition. The power report puts a gated
flip-flop's remaining clock-pin and data power with the registers and the gates with the clock, a split
that the estimate did not make, and a gated flip-flop still draws about 0.4 uW (the 6,152 gated
flip-flops drew 7.56 mW in release 1.1 and draw 2.51 mW now). The goals now hold the
estimate of the sum (at most 9.3 mW at the top and 1.02 mW in the partition), which the run meets.

Clock gating
------------

The RTL puts each register group that already loaded under one enable behind a ``pbuf_clock_gate``
(the kit's integrated clock gate), with the group's exact release 1.1 load condition as the enable and
``scan_en`` as the test enable. The groups, their duty on the workload and the flip-flops they hold:

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Group
     - Enable
     - Flops
     - Gates
     - Duty
   * - Queue slot, each port
     - push into the slot
     - 3,456
     - 24
     - 11.7%
   * - Cache entry tag and page
     - fill of the entry
     - 1,088
     - 64
     - 0.1%
   * - Bank holding registers, banks 0 to 3 / 4 to 7
     - grant
     - 548 / 548
     - 4 / 4
     - 34% / 26%
   * - Bank output register, banks 0 to 3 / 4 to 7
     - read in the cycle before
     - 512 / 512
     - 4 / 4
     - 17% / 13%
   * - Event counters
     - reset, write or pulse
     - 288
     - 9
     - 32%
   * - Free bitmap; update fields
     - reset, allocate or quarantine exit; update
     - 128; 49
     - 2
     - 17%; 17%
   * - Saved walk requests; fill results
     - any walk grant; any lane's fill
     - 44; 36
     - 2
     - 8.5%; 8.5%
   * - SRAM clocks, banks 0 to 3 and page tables
     - the macro's ``ce_in``
     - 6 macros
     - 6
     - 34%, 36%, 25%

The review of the change description before the RTL was written found five faults (design review rows
R6.1 to R6.5): the cache's valid bits are also cleared by a shootdown, so they stay ungated; the bitmap's
enable must include the quarantine exit; a gate's reset term must be the registers' own reset; the SRAM
gates must take the macro's own ``ce_in`` and be proved at the macro's pins; and the test enable is
covered only by the scan shift check.

Proof that the function did not move:

- ``make rtl-equiv`` proves release 1.2's RTL equal to release 1.1's at both levels, with each register
  gate taken as the load enable of its flip-flops and each gated SRAM moved back to the free clock with
  ``ce_in`` ANDed with its gate's enable: 1,116 registers paired by name in ``pbuf_sw`` (8 gates) and 8,582
  at the top (109 gates, 6 gated SRAMs), every output and every macro pin equal. ``make rtl-equiv-broken``
  passes only because copies with a queue slot clocked by the next slot's write, an inverted page-table
  enable and an inverted bank holding enable each end NOT-EQUIVALENT.
- The locked bench passes at both levels with the same figures (3.456 and 3.044 lines a cycle, read
  latency 6). Sign-off's mutation run left two survivors on gate enables. The page-table model now checks
  that ``ce_in`` is never held high without a clock edge, which catches the first in sign-off's own run,
  and the cache test (``tb/pbuf_port_tb.sv``, ``+test=tcache``) reads a sliding window of 16 pages per port
  and checks the miss counter, which catches the second (``make gate-mutants``). The cache's replacement pointer mutant of release 1.0
  survives as before.

Not gated, because the gate would not pay or would change a register's contents:

- The T stage's request fields load in 91.5% of cycles, though only 70% take a request: gating them on a
  taken request would change what they hold.
- The issue and response data registers load in every cycle without an enable.
- The walk's lane registers (14 flip-flops, 12% and 6%) and single-bit marks: a gate costs about as much
  clock power as four or five flip-flops.
- The SRAMs of banks 4 to 7: the partition's own bench checks their pins at every falling edge of the
  macro's clock.

Page-table copy B is enabled in 25% of cycles but none of its 829 reads on the workload is used: they are
frees on lane 1 beside a write walk on lane 0, which loses them the update stage, so they read again
later. Telling that at the grant would move the free's timing, which this release must not change, so
those enabled cycles (6% of all cycles, about 0.17 mW) remain.

Clock tree
----------

The tree builder takes each gate's clock pin as a sink and builds a tree below each gated clock under the
same skew bound. The SRAM clock gates are hung on the ungated tree three levels above the leaves, sized up
to ICGx4 in SLVT: the RTL's smallest gate took 200 ps at the slow corner and, in the first trial, clocked
the SRAMs 70 to 100 ps after the registers. Hold repair after the tree then added 1,635 buffers, against
644 now. In
``pbuf_sw`` the SRAM clock buffers now hang on the clock port's net, ahead of the root buffer.

.. list-table:: Clock tree over both levels (``checks/clock_tree``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, SS
     - Release 1.1
     - Release 1.2
     - Limit
   * - Insertion delay
     - 277.8 ps
     - 313.0 ps
     - 350 ps (aim 315)
   * - Skew over all flip-flops
     - 42.4 ps
     - 57.7 ps
     - 80 ps
   * - Top's SRAM clocks against the flip-flops' mean
     - about 50 ps early
     - 53 to 68 ps early
     -
   * - Partition's SRAM clocks against its flip-flops
     - about 13 ps early
     - 34 to 47 ps early
     -

The skew grew because the partition's flip-flops now come about 30 ps before the top's mean: its
gated tree is one gate deeper, and the top's tree was balanced to the partition's view.

Timing
------

.. list-table:: Worst setup and hold slack by mode and corner (ps, sign-off)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level and mode
     - SS 1.1
     - SS 1.2
     - TT 1.1
     - TT 1.2
     - FF 1.1
     - FF 1.2
   * - Top func, setup
     - 60.9
     - 40.0
     - 222.7
     - 193.8
     - 289.6
     - 266.9
   * - Top func, hold
     - 28.5
     - 29.2
     - 16.9
     - 17.3
     - 7.6
     - 8.0
   * - Top func_swoff, setup
     - 60.9
     - 40.0
     - 222.7
     - 193.8
     - 289.6
     - 266.9
   * - Top func_swoff, hold
     - 28.5
     - 29.2
     - 16.9
     - 17.3
     - 7.6
     - 8.0
   * - Top scan_shift, setup
     - 233.6
     - 231.5
     - 478.1
     - 483.4
     - 610.7
     - 621.7
   * - Top scan_shift, hold
     - 28.5
     - 29.2
     - 16.9
     - 17.3
     - 7.6
     - 8.0
   * - pbuf_sw func, setup
     - 20.3
     - 27.0
     - 127.7
     - 136.9
     - 179.3
     - 183.6
   * - pbuf_sw func, hold
     - 26.6
     - 26.3
     - 16.2
     - 16.2
     - 7.8
     - 7.4
   * - pbuf_sw scan_shift, setup
     - 9020.3
     - 9027.0
     - 9127.7
     - 9136.9
     - 9179.3
     - 9183.6
   * - pbuf_sw scan_shift, hold
     - 26.6
     - 26.3
     - 16.2
     - 16.2
     - 7.8
     - 7.4

Setup at the top keeps more than the 20 ps that the SRAM paths' typical-only views call for. Hold is met at
every corner.

The layout's last hold figure and sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the layout's ECO stage ended at +10.1 ps of hold and sign-off read +7.6 ps on the same
layout (``pbuf_sw``: about +10.0 and +7.8 ps). The cause is the parasitics. The layout times against
the router's own extraction, which gives 8.7% more capacitance in total than sign-off's extraction from
the same rules (median net 1.09 times). Timed in one session on the same DEF with the same FF libraries
and constraints, the worst path (a scan stitch from ``entry_tag[7][4]`` to ``entry_tag[14][4]``) reads
10.40 ps with the layout's parasitics and 7.60 ps with sign-off's. The layout's extraction with OpenSTA
reproduces the layout's figures within 0.06 ps, and sign-off's within 0.0001 ps, so neither corner,
libraries, clock propagation nor the repair margin explains it. The lighter wires make the launch side
faster (clock to output 1 ps, the capture clock 1.5 ps later). The 10 ps repair margin therefore leaves
about 7.5 ps at sign-off. Release 1.2 reads 8.0 ps at the top and 7.4 ps in ``pbuf_sw``.

Items carried from release 1.1
------------------------------

- The partition's SRAM clocks came about 13 ps ahead of its registers. Its SRAM clock buffers now hang on
  the clock port's net, ahead of the root buffer, and its registers sit one gate deeper, so the SRAMs come
  34 to 47 ps ahead at SS. The margin that the schedule keeps for the SRAMs' 50 ps hold is their place
  ahead of the root buffer; the partition's late hold repair fell from 340 to 45 buffers.
- The gap between the layout's last hold figure and sign-off's is traced above (The layout's last hold
  figure and sign-off's).
- The partition's configuration said that its bench runs the page-table SRAM with the rest of the top,
  which stopped being true when its bench became the partition's own. The comment and the page-table
  macro entry are gone from it.

Other figures
-------------

- Trial runs on the way: ``power_trial_sw_1`` and ``power_trial_sw_2`` (BUFx12f SRAM clock buffers on the
  root buffer's net, then on the clock port's net) failed the partition's 0.4% VSS limit at 0.42% and
  0.48%; ``power_trial_top``, before the register names were declared per slot, failed sign-off's register
  comparison (an array written under several clocks is taken for a memory) and had one DRC marker
  (V0.M1.AUX.3), which the rebuilt layout does not have.
- IR drop, summed over both levels: VDD 1.14%, VDD_SW 1.56%, VSS 1.50% (limit 2.4%);
  ``pbuf_sw`` alone VDD_SW 0.25%, VSS 0.39% (limit 0.4%). With the partition's SRAM
  clock buffers on the root buffer's net the root buffer was the worst VSS point (0.42%), and on the clock
  port's net the BUFx12f buffers themselves were (0.48%). On the clock port's net with BUFx4 it passes,
  at 0.392%, the partition's thinnest margin.
- Cells: 34,835 placed at the top (release 1.1: 50,593) and 6,208 in ``pbuf_sw`` (8,042).
  Flat utilization of the frozen core fell from 53% to 49.9%. The die keeps its size, as the outline
  is locked.
- SLVT share 5.0% (limit 35%).
- Throughput and latency on the locked bench: 3.456 and 3.044 lines a cycle, read latency 6 cycles,
  as in release 1.1.

Layout
------

.. image:: ../doc/layout_jessamine_pbuf.png
   :width: 600
   :alt: Top level of release 1.2

.. image:: ../doc/layout_pbuf_sw.png
   :width: 300
   :alt: pbuf_sw of release 1.2

What did not pay, and what is open
----------------------------------

- The gated flip-flops save less than estimated (5.0 against 6.0 mW at the top): about 0.4 uW of each
  stays.
- Hold buffers at the top rose from 876 to 2,576: 1,630 on paths from input ports, most of them in front
  of the queue slots, whose inputs the placer's own buffers used to slow, and 889 on scan stitches between
  flip-flops of different gates. None is in front of an SRAM input.
- Slew and wire length repair after placement now adds 5,155 buffers that the placer's own repairs
  used to stand in for.
- Page-table copy B's unused reads (above).
- Skew over both levels rose from 42.4 to 57.7 ps.
- The power figures rest on the SRAMs' typical timing views and the specification's fixed SRAM figures;
  the activity comes from a simulation without delays, so glitch power is left out.
