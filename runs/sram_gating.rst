Gated SRAM clocks in the partition (release 1.6)
================================================

Release 1.6 is release 1.5's function, clock, outline and locked limits, with the SRAM clocks of banks 4 to
7 in ``pbuf_sw`` gated by their ``ce_in``, as those of banks 0 to 3 and both page-table copies have been since
release 1.2. Up to release 1.5 the four macros took an edge in every cycle, and their timing views charge
1.348 pJ on every edge, enabled or not. The RTL change is one parameter on each of the four bank instances.
The layout work that followed was about where the gates stand on the partition's clock and about the flow's
setup margin, and it also mended three faults of the flow that the new layouts showed.

Estimate against the results
----------------------------

The estimate is run ``gating_estimate`` on release 1.5's build (``runs/gated_sram_bench.rst``). The results
are run ``record_1_6``, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 48fc06c with
an empty ``build/``. It gave SIGNOFF PASS for ``pbuf_sw_1g2`` and failed the top's sign-off on DRC alone (see
Sign-off lines), so ``make signoff`` stopped there. The project's checks, the equivalence runs, the gate
mutants, the spare checks and the read-back of the hand-off views were then run on the same build. Run
``record_1_6b`` (see Contacts under the router's patches) mended that DRC fault and gave the same figures,
but for the top's setup slack (+31.772 against +31.778 ps).

.. list-table:: Release 1.5, the estimate and run ``record_1_6``
   :header-rows: 1
   :widths: 28 18 24 30

   * - Figure
     - Release 1.5
     - Estimate
     - Run ``record_1_6``
   * - Power at TT, ``pbuf_sw`` / top
     - 31.79 / 74.58 mW
     - 22.2 / 65.0 mW (22.2 to 23.2)
     - 22.30 / 64.64 mW
   * - ``pbuf_sw`` by group: SRAM macros, clock gates, port hold buffers, placement buffers, clock tree
     - 13.584, 0.021, 0.336, 1.640, 0.318 mW
     - 4.03 mW for the macros, 0.025 mW for four gates
     - 3.996, 0.055, 0.751, 1.341, 0.257 mW
   * - Enable slack of the four gates at SS
     - no gates
     - +432.9 to +473.4 ps
     - +349.9 to +407.3 ps
   * - Partition SRAM clocks against the mean of all flip-flops, flat, SS
     - 54.9 to 66.2 ps ahead
     - 
     - 74.2 to 82.4 ps ahead
   * - The same against the partition's own flip-flops, SS (FF)
     - 35.0 to 47.6 (20.6 to 28.9) ps
     - 44.6 to 55.9 (26.9 to 34.5) ps
     - 44.8 to 53.0 (25.5 to 33.5) ps
   * - SRAM input hold at FF, ``pbuf_sw`` sign-off, banks 4 to 7
     - +13.1 to +16.1 ps
     - +18.8 to +22.4 ps
     - +13.0, +12.1, +14.8, +21.6 ps
   * - Hold buffers in front of the partition's SRAM inputs
     - 22
     - none
     - 31 (1 at an SRAM pin, 30 ahead of the holding registers' output inverters)
   * - Static drop, ``pbuf_sw`` VDD_SW / VSS
     - 0.209 / 0.350%
     - 0.146 to 0.209 / 0.245 to 0.350%
     - 0.226 / 0.277%
   * - Static drop, top VDD / VDD_SW / VSS
     - 1.25 / 1.263 / 1.562%
     - 1.25 / 0.884 / 1.362 to 1.562%
     - 1.262 / 0.886 / 1.121%
   * - Summed drop, VDD_SW / VSS
     - 1.47 / 1.91%
     - 1.03 to 1.09 / 1.61 to 1.91%
     - 1.112 / 1.398%

The partition's figures against its own flip-flops in release 1.5 come from the estimate's timer sessions, and
those of run ``record_1_6`` from ``make check-clock-tree`` on its layouts. The macros lead their registers as
the estimate said once both levels are timed flat, with the top's clock buffer driving the partition's clock
pin. The partition's own sign-off drives that pin from a BUFx2 and sees the macros later, which is where the 31
hold buffers come from (R10.1). The partition's supply drops are above the estimate's range, because the
worst points moved: the VDD_SW drop is now worst at the root buffer ``clkbuf_0_clk`` and the VSS drop at the
input buffer ``input7102``.

Sign-off counts ``u_sw`` at the power of the partition's own run, whose upper banks are enabled in 20 to
33% of cycles. On the top's own streaming workload each upper bank is enabled in 33.8% of cycles, where the
gates save 8.56 mW rather than 9.55 mW (R10.2), so the top draws about 1 mW more there than sign-off states.

Where the gates stand
---------------------

Each gate stands in the place of the SRAM clock buffer that it replaces, on the net of the partition's
clock port, ahead of the root buffer, beside the macro's clock pin. The review of the plan found that this
makes the macro clocks later in the partition's own timing, not sooner as the estimate said (R10.1). Each
gate's clock pin is 2.20 fF at SS against the buffer's 0.54 fF, and sign-off drives the partition's clock
port from a BUFx2, as it drives every port. In run ``run1`` the port net grew from 26.6 to 31.8 fF, its
delay at SS from 87.4 to 103.8 ps and its slew from 213 to 258 ps:

::

   release 1.5   5   26.6349    0.2133    0.0874    0.0874 ^ clk (in)
   run1          5   32.1402    0.2582    0.1038    0.1038 ^ clk (in)

The slower edge widens the gap between the late and the early arrival of every register, which sign-off's
5% derates charge to the paths from the partition's inputs, and it made the port hold stage add 365 input
hold buffers against release 1.5's 177. Two other places were tried and did not pay:

- Gates beside the clock port (run ``e1``) cut the port net to 14 fF, but each gate then drove a long wire to
  its macro, so the macros were clocked later against the registers, 136 hold buffers went in front of the
  SRAM inputs, and one gate's enable wire broke the 320 ps slew limit.
- One BUFx4 on the port net ahead of the four gates (run ``e2``), as the review proposed, left the flow's
  setup at -1.8 ps after its timing ECO.

In the chip the partition's clock pin is driven by the top's clock buffer beside it, so the flat timing
across both levels sees the macros earlier than in release 1.5, not later (table above).

Setup margin of the timing ECO
------------------------------

Run ``run1`` left the partition's setup at +13.4 ps in sign-off, against +41.3 ps in release 1.5 and the
release's target of +30 ps. In the flow's timing ECO the setup repair had reached +21.4 ps, and the hold
repair that followed then took it to +5.4 ps, by putting hold buffers on the paths from ``bank_grant_q`` into
the banks' holding registers and clock gates:

::

   Startpoint: bank_grant_q[14] (input port clocked by clk)
   Endpoint: u_bank7.u_hold_gate.u_icg (rising clock gating-check end-point clocked by clk)
     0.0397    0.7040 v hold43/Y (BUFx4_ASAP7_75t_R)
     0.0729    0.8843 v _06232_/Y (OR4x1_ASAP7_75t_L)
                                        0.0134   slack (MET)

The hold repair now keeps the setup margin (run ``run2``: +28.4 ps). Sign-off reads these hold-buffered input
paths only about 3 ps above the flow's view, so a margin of 25 ps left +28.2 ps (run ``run3``) and one of 30 ps
gives +39.7 ps (run ``run4``). At the top sign-off reads setup 12 to 20 ps above the ECO's view.

Top power
---------

Every change to the partition changes its timing view, which the top's synthesis reads, so each run of the
top starts from another netlist and placement. Between runs ``run3`` and ``run4`` the placement stage sized
up 9,316 and 11,307 cells, and the top drew 42.98 and 43.70 mW at TT without ``u_sw``. With the partition's
22.30 mW, run ``run4`` was at 66.00 mW against the target of 65.4 mW. The timing ECO of the top now gives
back, as power, the setup slack above 20 ps before it repairs hold, and its hold repair keeps that margin:
7,073 cells resized, 1.6% less cell area, and 42.34 mW on run ``run4``'s placement (run ``run9``). A hold
repair that kept 30 ps after the recovery left the final hold at +4.50 ps at FF, under the flow's floor of
5 ps (run ``run7``). The same recovery in the partition, to its own margin of 30 ps, resized 268 cells and
took its sign-off setup from +39.7 to +24.0 ps (run ``run6``), so the partition has none.

Faults of the flow
------------------

- After global routing, the setup repair's finish resized 7,803 cells of the top and added 7,336 buffers
  (2% of the area, 1.45 mW) although its few-cell steps had left the worst path at +7.4 ps (run ``run1``).
  The routing hook now leaves the finish out, and the stage then resized 2 to 7 cells.
- The spare stage moved a spare under an M1 patch of its tie to the nearest free site, where the router
  drew the same patch. At the top one OAI21 went back and forth for all 12 rounds and the stage stopped
  (runs ``run2`` and ``e2``). A spare moved again is now aimed 2 um further off each time, and the stage
  ends clean in 3 to 5 rounds.
- ``make sw-monitor-check`` edits release 1.5's partition RTL, whose clocks were free, so it is retired and
  stays at commit 44568d6.

Runs
----

.. list-table:: Runs of release 1.6 (sign-off ``slack``, ``electrical``, ``power``, ``ir`` and ``clocks`` at both levels, ps and mW)
   :header-rows: 1
   :widths: 10 38 13 13 13 13

   * - Run
     - Change
     - ``pbuf_sw`` setup / hold
     - Top setup / hold
     - ``pbuf_sw`` power
     - Top power
   * - ``run1``
     - Gates on the port net at the macros
     - +13.4 / +9.5
     - +33.0 / +8.0
     - 22.30
     - 66.05 (scan enable slew over its limit at 81 pins)
   * - ``e1``
     - Gates beside the clock port
     - +10.3 / +9.4
     - not run
     - 22.27
     - not run
   * - ``e2``
     - One BUFx4 ahead of the four gates
     - -1.8 in the flow, spare stage stopped
     - not run
     - not run
     - not run
   * - ``run2``
     - Hold repair keeps the setup margin; routing repair without its finish
     - +28.4 / +9.4
     - spare stage stopped
     - 22.30
     - not run
   * - ``run3``
     - Spares moved further; ECO margin 25 ps
     - +28.2 / +9.4
     - +46.2 / +8.3
     - 22.30
     - 65.28
   * - ``run4``
     - ECO margin 30 ps
     - +39.7 / +8.9
     - +54.0 / +8.7
     - 22.30
     - 66.00
   * - ``run6``
     - Power recovery at both levels to 30 ps
     - +24.0 / +8.8
     - +45.4 / +8.7
     - 22.31
     - 65.51
   * - ``run7``
     - Top recovery to 20 ps, hold repair keeping 30 ps
     - as ``run4``
     - flow stopped, hold +4.50 at FF
     - 22.30
     - not run
   * - ``run9``
     - Top recovery to 20 ps, hold repair keeping 20 ps
     - +39.7 / +8.9
     - +31.8 / +8.2
     - 22.30
     - 64.64
   * - ``record_1_6``
     - ``run9``'s configuration, from a clean checkout of 48fc06c
     - +39.7 / +8.9
     - +31.8 / +8.2
     - 22.30
     - 64.64
   * - ``run10``
     - Top recovery to 20 ps at the clock tree stage instead of the timing ECO
     - +39.7 / +8.9
     - +46.1 / +8.8
     - 22.30
     - 65.02
   * - ``contacts_1_6``
     - Contact stage on a copy of ``record_1_6``'s build (sign-off's ``drc`` run on the top too)
     - +39.7 / +8.9
     - +31.8 / +8.2
     - 22.30
     - 64.64
   * - ``record_1_6b``
     - ``make signoff SIGNOFF_FLAGS=--record`` at e0e24d7 on ``contacts_1_6``'s build
     - +39.7 / +8.9
     - +31.8 / +8.2
     - 22.30
     - 64.64

Clock tree
----------

``make check-clock-tree`` on run ``record_1_6``'s layouts with its sign-off parasitics gives an insertion
of 330.9 ps and a skew of 60.2 ps at SS in func over both levels, against 317.3 and 61.8 ps in release 1.5
and 301.1 and 46.0 ps in release 1.4. ``make clock-trace CLOCK_TRACE_BUILD=DIR`` follows the clock to the
latest flip-flop of each level on each release's final layouts, all timed with the flow's own extraction
so that they compare alike (release 1.4's layouts were rebuilt from commit cff1f07 with ``make final``).
The arrivals are late arrivals at SS in func, in ps.

.. list-table:: Clock path to the latest flip-flop of the top, flow extraction
   :header-rows: 1
   :widths: 34 22 22 22

   * - Point
     - Release 1.4
     - Release 1.5
     - Run ``record_1_6``
   * - Root buffer ``clkbuf_0_clk``, input and output
     - 11.0, 33.4
     - 11.2, 33.5
     - 16.8, 41.3
   * - Level 1 (``clkbuf_leaf_0_clk``), output
     - 83.4 (BUFx16f)
     - 78.8 (BUFx16f)
     - 94.9 (BUFx12)
   * - Levels 2 and 3 on the latest branch
     - 118.5, 162.7 (BUFx12, BUFx12)
     - 125.3, 179.0 (BUFx8, BUFx8)
     - 137.1, 187.0 (BUFx8, BUFx12)
   * - Last buffer above the clock gate
     - 211.3, then 250.6 (BUFx12, BUFx4)
     - 228.0 (BUFx8)
     - 244.1 (BUFx12)
   * - Clock gate output
     - 269.8 (counter gate, ICGx2)
     - 254.6 (``u_bank3`` holding registers, ICGx2)
     - 287.0 (``u_bank3`` holding registers, ICGx5)
   * - Buffers under the gate
     - one (BUFx4)
     - two (BUFx16f, BUFx4)
     - one (BUFx4)
   * - Latest flip-flop
     - 307.2 (``u_regs`` counter 4)
     - 325.5 (``u_bank3.bank_wdata_q``)
     - 340.8 (``u_bank3.bank_wdata_q``)
   * - ``u_sw`` clock pin (root buffer input inside)
     - 142.9
     - 142.0
     - 155.2
   * - Latest flip-flop of ``u_sw``
     - 277.3
     - 284.5
     - 296.8

The 16 ps that release 1.5 added over release 1.4 lie in the top's tree, on the branch to the bank row.
In release 1.5 the tree builder drove that branch through BUFx8 at levels 2, 3 and 4, where release 1.4's
latest branch had BUFx12, which costs 21 ps by level 4, and the holding registers of ``u_bank3`` sat two
buffer levels under their clock gate. The partition's own tree added 7 ps to its latest flip-flop and is not
the cause. Release 1.6 keeps the bank row as the latest branch, and adds 15 ps more ahead of it: the top's
root buffer stands 13.5 um north of the clock pin (at y = 15.66 um, against 2.16 um in release 1.5), which
delays its input by 5.6 ps and its output by 7.8 ps, and the first level is a BUFx12 in place of a BUFx16f
(+8.4 ps). Both are choices of the tree builder on a netlist that changed with the partition's timing view.
The flow does not yet place the root buffer by the clock pin, which would recover about 8 ps at every
flip-flop.

Sign-off lines
--------------

From run ``record_1_6`` (``build/signoff/NAME/``):

::

   SIGNOFF PASS pbuf_sw_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=22.299 period_ns=0.8333 setup_slack_ns=0.039721 hold_slack_ns=0.008901 ...
   ir  drop/VDD_SW 0.22571 % (at most 0.4), 1.58 mV at clkbuf_0_clk (24.3, 44.01)
   ir  drop/VSS 0.27714 % (at most 0.4), 1.94 mV at input7102 (18.549, 55.62)

   FAIL  drc          3 of 4 items passed, 436 s
         fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
         perpendicular to the M1 length' at (129.46, 74.11) in jessamine_pbuf, (125.90, 68.17) in
         jessamine_pbuf; stock blocks have none
         note: the deck ran on 80 of the die's 400 windows; --seed draws others
   goals power_mw 64.644 (at most 65.4)
   goals setup_slack_ns 0.031778 (at least 0.02)
   SIGNOFF FAIL jessamine_pbuf_1g2 (not signed off): 29 passed; failed: drc; not applicable: frozen,
         antenna, rebuilt, record

Both markers lie on M1 patches that the router drew beside a via over a design cell's pin, which widen M1
over the cell's contact. At the first, net ``_02987_`` reaches pin B of an XOR2x2 with two VIA12 36 nm apart,
one for its branch to the west and one for its branch to the east, and the router fills the notch between
their M1 enclosures with two 8 nm patches. The router does not know the
deck's rule. Release 1.5's spare stage moves spares away from such patches on their ties, but these lie on
the design's own nets, and the top has 5,796 M1 patches. Run ``run10``, whose top differs from the clock tree
stage on, has the first marker again and another at (107.98, 65.48). A second draw of the top's windows
(``signoff run --only drc --seed 2`` on run ``record_1_6``'s build) found the first marker again and no
other. With the three patches at the two markers taken out of a copy of the final DEF (run ``drcfix``),
sign-off's routing check failed on M1 spacing at both places, so the patches close a notch that the router
must fill.

Contacts under the router's patches
-----------------------------------

Each of the two places is a cell contact (V0) with M1 beside all four of its sides, so that no M1 edge meets
the contact, where the deck wants the metal exactly as wide as the contact across the metal's length. The
project's check ``checks/contact_width.py`` (``make check-contact-width``) flattens V0 and M1 of a final GDS
and lists every such contact over the whole die, not a sample. On run ``record_1_6``'s layouts it found 2
of the top's 1,979,608 contacts, exactly the two that sign-off's deck marked, (129.465, 74.115) in XOR2x2
``_29665_`` and (125.901, 68.175) in XNOR2x2 ``_28362_``, and 0 of the partition's 296,699. A first form of
the check, which counted M1 beside two adjacent sides, listed 414 contacts at the top, most of them beside
via enclosures that leave part of a side bare, and was dropped for the four-side form. ``make
check-contact-width-broken`` draws M1 round one contact of the partition's layout and fails, as it must.

A contact stage (``flow/contacts.tcl``) now runs between the spare stage and the final stage. It streams
the layout with the drawn cells, runs the check, mirrors each cell that holds such a contact in its row
(the kit's cells are symmetric about their vertical axis, so the footprint stays and the pins move under
other tracks), and routes that cell's nets again with every other net held, as the spare stage does. A
cell found a second time would move to the nearest free sites of its row. In run ``contacts_1_6``, on a
copy of run ``record_1_6``'s build, the partition had no such contact and its final DEF came out
byte-equal to run ``record_1_6``'s. At the top, round 1 mirrored ``_29665_`` and ``_28362_`` and routed
their 6 nets again, the router's check was clean, and round 2 found no contact. Setup moved from +31.778 to
+31.772 ps and the power from 64.6435 to 64.6436 mW. Sign-off's ``drc`` then passed every rule item.

Run ``record_1_6b`` is ``make signoff SIGNOFF_FLAGS=--record`` at commit e0e24d7 in that build folder, where
only the contact stage and the stages after it ran again; every input of the earlier stages is that of
commit 48fc06c, from which run ``record_1_6`` built the folder clean. Its sign-off lines:

::

   PASS  drc          3 of 3 items passed, 122 s
   SIGNOFF PASS pbuf_sw_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 449 s
   figures: ... power_mw=64.644 period_ns=0.8333 setup_slack_ns=0.031772 hold_slack_ns=0.008198 ...
   SIGNOFF PASS jessamine_pbuf_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, record

The pending row of the two markers is gone from ``tb/pending``; sign-off asks for a row with nothing under it
to be removed.

Release run
-----------

Run ``release_1_6`` is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 02356a3
with an empty ``build/`` (62 minutes). The contact stage mirrored the same two cells, and the run's lines:

::

   SIGNOFF PASS pbuf_sw_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jessamine_pbuf_1g2: 31 passed; not applicable: frozen, antenna, rebuilt

Its figure lines and the flat timing table are equal to run ``record_1_6b``'s, the project's checks and the
other runs of ``make signoff`` passed, and its layout pictures are equal to the committed ones. ``make
checks-broken`` on that build then showed each of the project's checks failing on its broken input, the
contact check included. CI from a clean clone: 15 passed, 0 failed in 597 s at 02356a3 and in 600 s at
9bdbf40.

Not met or not checked
----------------------

- Hold buffers in front of the partition's SRAM inputs: 31 against release 1.5's 22. Three places of the
  gate were tried: beside the macro (31), beside the clock port (136) and behind one shared BUFx4 (run
  ``e2``, which stopped before sign-off). The cause is R10.1: the partition's own timing drives its clock
  pin from a BUFx2, and the four gates' pins slow that edge. The same slower edge doubled the port hold
  stage's input buffers (365 against 177, 0.75 against 0.34 mW). The target stands as the project's own row
  in ``tb/pending``, with its best figure and cause.
- The top's setup is +31.8 ps, 1.8 ps above the release's +30 ps, because the power recovery gives back the
  slack above 20 ps in the flow's view. Run ``run10``, with the recovery at the clock tree stage, kept +46.1
  ps at 65.02 mW but was not signed off in full.
- On its own streaming workload the top is estimated to draw about 1 mW more than sign-off's 64.64 mW
  (R10.2), which would be over the 65.4 mW target. Sign-off does not measure it.
- Clock insertion grew from 317.3 to 330.9 ps, within the 350 ps limit. The root buffer's place, which adds 8
  ps, is not mended.
- The partition's supply drops lie above the estimate's range (VDD_SW 0.226%, VSS 0.277%), within the 0.4%
  limit.
- Sign-off's DRC draws 80 of the top's 400 windows and 36 of the partition's 110. Other draws: seed 2 on
  run ``record_1_6``'s top (the first marker again), and on run ``release_1_6``'s build seeds 2 and 3 at the
  top and seed 2 at the partition (``signoff run --only drc --seed N``), which passed every rule item. The
  draws can overlap, so most windows were still never checked. The contact check covers the whole die, for
  its one rule.
  The SRAMs are black boxes at DRC and LVS, and their timing and power views are typical only, so every
  power figure and every path through a macro is an estimate.
- The partition's gated netlist was simulated only by sign-off's gatesim and the project's checks; the
  stuck-enable faults were injected in the RTL only.
