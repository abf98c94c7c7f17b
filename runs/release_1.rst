Release 1.0
===========

Release 1.0 of jessamine-pbuf is commit 7fd986e. Its layouts come from a clean checkout with an empty
``build/`` and are byte-identical to those of run ``signoff_4`` in the closure record (commit ceac13b
onwards), so the closure figures hold for the release.

How the release was run
-----------------------

A release compares its figures with the committed record and refuses to write the record in the same
run. The release therefore took three steps in one clean checkout:

1. ``make signoff SIGNOFF_FLAGS="--release --record"`` at e6fff62 built both levels from synthesis to
   GDS, the hand-off views and the pictures in 462 s, and then stopped at the first sign-off call with
   ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``.
2. A whole sign-off of each level with ``--record`` on those layouts gave SIGNOFF PASS at both levels
   and wrote ``runs/signoff.csv``, which was committed (7fd986e).
3. ``make signoff SIGNOFF_FLAGS=--release`` at 7fd986e found every stage up to date, since no input of
   the layouts had changed, rebuilt the hand-off views and the pictures, ran the whole sign-off of
   ``pbuf_sw`` and of the top with the release bars, and ran the project's checks.

Wall time of each stage
-----------------------

Step 1 ran the stages one after another on 8 threads. The times are the gaps between the ends of the
stage logs, so each includes the start of its session.

=========================  ===========  ==============
Stage                      pbuf_sw (s)  Top (s)
=========================  ===========  ==============
Synthesis                  6            21
Floorplan                  6            3
Placement                  16           16
Clock tree                 4            10
Port hold                  1            6
Routing                    24           43
Timing ECO                 19           19
Fill and extraction        1            3
GDS merge                  20           79
Views and abstract         3 to 22      3
=========================  ===========  ==============

The hand-off views (nine top abstracts, SPEF and stand-alone SDC of both levels, pin order) took
another 140 s. Step 3 took 1,894 s in all: sign-off 186 s for ``pbuf_sw`` and 762 s for the top, and the
rest for the hand-off views, the pictures and the project's checks, which ``make signoff`` runs one at a
time.

Verdicts
--------

.. code-block:: text

   signoff 1.6d: pbuf_sw (block, asap7)
   PASS  mutants      2 of 2 items passed, 167 s
           note: survivor 95 (control): rtl/pbuf_bank.sv:85: u_bank4.bank_write_q stuck at 0 ...
           note: survivor 97 (control): rtl/pbuf_bank.sv:93: u_bank4.read_q stuck at 1 ...
           note: survivor 107 (control): rtl/pbuf_bank.sv:93: u_bank5.read_q stuck at 1 ...
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=1068.1 ... power_mw=28.437 period_ns=1 setup_slack_ns=0.02028 hold_slack_ns=0.007818
   SIGNOFF PASS pbuf_sw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: jessamine_pbuf (block, asap7)
   PASS  slack        63 of 63 items passed, 332 s
   PASS  drc          3 of 3 items passed, 652 s
   PASS  clocks       24 of 24 items passed, 760 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=40145 ... cell_area_um2=7033.3 ... power_mw=83.723 period_ns=1 setup_slack_ns=0.060926
            hold_slack_ns=0.0076 ... die_aspect=1.6
   SIGNOFF PASS jessamine_pbuf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

.. code-block:: text

   clamp_nets: 514 of 514 nets pass exactly one clamp with a proper enable     PASS (block and flat)
   isolation: 516 cycles checked, 292 responses, 0 wrong, 0 unknown outputs     PASS
   reset_x: 305 cycles checked, 16 responses, 0 wrong                          PASS
   scan_shift: 0 of 12 chains failed                                            PASS
   slvt_share: SLVT 1945 of 58635 standard cells, 3.3% against at most 35.0%    PASS
   flat_timing: func SS setup +60.9 ps, FF hold +7.6 ps                         PASS
   clock_tree: func SS insertion 277.8 ps, skew 42.4 ps                         PASS
   ir_sum: VDD 1.502%, VDD_SW 1.623%, VSS 1.537% against 2.4%                   PASS
   outline: utilization 53.06%                                                  PASS

The read-back of the hand-off views ran after the release in the same checkout:

.. code-block:: text

   layout_views: PASS      (GDS and LEF in KLayout, VDD, VDD_SW and VSS on M9; 1228 of 1228 signal pins labelled)
   hierarchy: PASS         (the top with u_sw as a hierarchy links and matches both final netlists)
   abstracts: PASS         (port timing of each abstract against the full netlist, every mode and corner)
   constraints: PASS       (stand-alone SDC against the original constraints, top and u_sw)

   make handoff-check-broken:
   layout_views: failed on the broken input, as it must     (LEF without VDD_SW, GDS without its label)
   hierarchy: failed on the broken input, as it must
   abstracts: failed on the broken input, as it must        (one setup arc 50 ps longer; SPEF net removed)
   constraints: failed on the broken input, as it must      (one input 50 ps later)

Not checked
-----------

The DRC deck ran on a sample of windows (36 of 110 in ``pbuf_sw`` and 84 of 416 at the top), and the SRAMs
are black boxes at DRC and LVS because the platform has no layout of them. Every path through an SRAM,
the power and the IR drop are estimates, because the SRAMs ship typical timing views only. At a release
sign-off counts the design's own bench alone, so the three ``pbuf_bank`` mutants that only the
partition's bench catches count as survivors there (control draw 17 of 20). Crosstalk is not analyzed.
