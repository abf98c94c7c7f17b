ECO 1: the APB acknowledge held through a core reset
====================================================

Release 1.0 cleared the register file's APB acknowledge with ``rst_n``. If a core reset reached the
register file after it had served an access but before the APB side took the answer, the request was
still raised after the reset and was served a second time. A write could be applied twice, and
``prdata`` could mix two answers. ECO 1 makes release 1.1 from release 1.0 by a functional change on the
routed release database. The release's RTL, bench and scripts are unchanged, and ``make`` rebuilds the
release database from them before it runs the ECO.

The fix
-------

The acknowledge now follows the APB side's reset, which the register file already sees through its own
synchronizer (``apb_alive``), instead of ``rst_n``. A serve is still held off during a core reset. An
access that was served before the reset keeps its acknowledge and its answer until the APB side has
taken them, and one that was not served waits and is served once after the reset. The patch is
``eco/eco1/rtl.patch``:

.. code-block:: diff

      always_ff @(posedge clk) begin
   -    if (!rst_n) begin
   +    if (!apb_alive) begin
          ack_q <= 1'b0;
        end else if (serve) begin

The change was reviewed from its description before the patch was committed. The four findings, with
the specification's new text that answers them, are rows R5.1 to R5.4 of the design review.

Test first
----------

The bench patch (``eco/eco1/bench.patch``) extends the ``resets`` run. After its earlier cases it asserts
``rst_n`` at each of the 71 ``clk`` cycles from the first cycle of an APB access to well after its end,
against a read and a write, each at the minimum length of 8 cycles and at a random length up to 64, from a
random ``pclk`` phase, random register contents and random preceding accesses: 284 resets a run. Each
offset is classed from the handshake's timing as served before the reset, not served before it, or a
boundary of either outcome, and the bench checks the answer, the register's value after the reset, the
latest ``pready`` edge and a following access, at the ports only. The bench list keeps its 12 runs, the
sign-off command's maximum.

On the release 1.0 RTL the extended run fails (``make eco1-bench-release``, run ``resets`` with seed 1).
Its first failing line::

   ERROR cycle 105823: rst_n at offset 3 for 8 cycles, served before the reset: read of 004 returned 00000001, expected 00000002

The release answered a read that it had served before the reset with the answer of a second serve after
it. The same run passes on the patched copy, as do all 12 runs of the bench.

The ECO on the routed database
------------------------------

``make eco1`` runs these stages in ``build/eco1``, each saved as a DEF:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Stage
     - What it does
   * - sources
     - copies ``rtl/`` and ``tb/`` and applies the patches
   * - synthesis
     - synthesizes the patched top against the same partition view as the release
   * - cone
     - walks the fan-in cone of each changed register (``eco/eco1/registers.txt``) in the patched netlist
       back to registers and ports. A chain of buffers and inverters from a register counts as that
       register's output, so the shared reset inverters are not copied.
   * - patch
     - reads the release's final top, takes out the fillers, builds the cone's cells, moves the register's
       data pin onto them, sweeps the gates that drive nothing, places the new cells with every other cell
       locked, and puts back every filler that no new cell covers
   * - route
     - clears the wires of the nets whose pins changed and routes them. Where the router leaves a
       violation, the nets of the cells within 0.5 um are cleared too and routed again.
   * - splice
     - gives every net that was not cleared its release wires again, because the router also redraws the
       small patches of nets it only passes. A restored wire that meets a new one keeps its new shape, and
       the router's own check runs on each splice until it finds nothing.
   * - timing
     - extracts the wires and times both corners. It repairs only a miss, because the release left hold
       ends under the layout's repair margin that a repair would touch.
   * - final
     - fills, extracts and writes the GDS as the release does

The cone of ``u_regs.ack_q`` in the patched netlist is one AOI211 gate on the outputs of ``ack_q``, the
request synchronizer, the APB reset follower and the core reset synchronizer. In the release it was four
gates, of which only the OA21 gate fed nothing else. The estimate, written into the ECO's configuration as
its goals before the layout run, and the figures of the sign-off's frozen check:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Estimate (goal)
     - Result
     - Basis of the estimate
   * - Cells added
     - 1
     - 1 (``eco1_59949``, AOI211x1)
     - the new cone
   * - Cells removed
     - 1
     - 1 (``_59790_``, OA21x2)
     - the release cone's gates with no other load
   * - Cells resized
     - 0
     - 0
     - no repair expected
   * - Cells moved
     - 0
     - 0
     - every other cell locked
   * - Nets rerouted
     - at most 120
     - 73
     - 8 nets with changed pins, and up to about 15 neighbours each that the route may clear

The first route left 7 opens on M1 at pins of the untouched loads of those nets, in rows about 60% full,
where the unchanged wires left no way into the pins. Clearing the nets of the cells within 0.5 um (79 more)
routed clean in a second round. The router then had redrawn the patches of 1,129 other nets across the
die. The splice gave those back their release wires, and its check found 12 and then 4 violations where a
restored wire met a new one, so 7 more nets kept their new wires. Of the 94 nets with new wires, sign-off
counts 73 as rerouted, since the rest came back as they were. Six fillers under the new cell were taken out
and 486,363 put back in place.

No new flip-flop was needed, so the scan chains are as in the release. ``ack_q`` keeps its place on its
chain, and the scan shift check passes on the ECO's netlist.

Timing
------

The layout's own extraction at the timing stage gives the paths into ``ack_q`` before and after:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path into ``u_regs.ack_q``
     - Release 1.0
     - ECO 1
   * - Setup (SS), worst
     - +767.2 ps, from ``ack_q``
     - +787.8 ps, from ``ack_q``
   * - Hold (FF), worst
     - +37.5 ps, from the core reset synchronizer
     - +25.4 ps, from the APB reset follower

Nothing missed, so nothing was repaired. The sign-off's worst slack in every mode and corner is unchanged,
since the changed path is far from critical. Release 1.0 from run ``signoff_4`` (the same layout as
``release_1``), release 1.1 from run ``eco1_record``; the table is written by ``scripts/slack_table.py`` from
the two sign-off reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0 (ps)
     - Hold 1.0 (ps)
     - Setup 1.1 (ps)
     - Hold 1.1 (ps)
   * - func
     - SS
     - +60.9
     - +28.5
     - +60.9
     - +28.5
   * - func
     - TT
     - +222.7
     - +16.9
     - +222.7
     - +16.9
   * - func
     - FF
     - +289.6
     - +7.6
     - +289.6
     - +7.6
   * - func_swoff
     - SS
     - +60.9
     - +28.5
     - +60.9
     - +28.5
   * - func_swoff
     - TT
     - +222.7
     - +16.9
     - +222.7
     - +16.9
   * - func_swoff
     - FF
     - +289.6
     - +7.6
     - +289.6
     - +7.6
   * - scan_shift
     - SS
     - +233.6
     - +28.5
     - +233.6
     - +28.5
   * - scan_shift
     - TT
     - +478.0
     - +16.9
     - +478.1
     - +16.9
   * - scan_shift
     - FF
     - +610.6
     - +7.6
     - +610.7
     - +7.6

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` found release 1.0 built from its sources, ran ECO 1 on its top and
signed off both configurations of release 1.1 (run ``eco1_record``, whose figures commit 216508a records)::

   SIGNOFF PASS pbuf_sw_eco1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS jessamine_pbuf_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check of ``jessamine_pbuf_eco1`` compares the ECO's final top with the release's::

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
   figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=73

Its equivalence check compares the ECO's final netlist with the patched RTL's synthesis, and its bench,
coverage, mutants and gate-level runs use the patched copy. The partition is untouched:
``make eco1-partition-digest`` finds its final DEF equal to release 1.0's by SHA-256, and its release 1.1
configuration signs off the same layout. Its own bench there is the bench of the partition alone, whose
monitor catches the three ``pbuf_bank`` mutants (95, 97 and 107) that survived release 1.0's count: the
release draw of ``pbuf_sw`` now catches 30 of 30 and 20 of 20. The power of that bench's workload is
28.46 mW against 28.44 mW with the top's bench, and the partition's drop moves from 0.23% and 0.34% to
0.23% and 0.32% (VDD_SW, VSS).

The project's checks passed on the ECO's layout (``make eco1-checks``): clamps 514 of 514 at both levels,
the four-state isolation and reset runs, scan shift through all 12 chains, SLVT 3.3%, flat timing (setup
+60.9 ps, hold +7.6 ps), the clock tree (insertion 277.8 ps, skew 42.4 ps at SS), the summed drop (VDD
1.50%, VDD_SW 1.63%, VSS 1.52% of 2.4%) and the outline. The hand-off views were written from the ECO's
top and read back (``make handoff-check``): layout views, hierarchy, abstracts within 15 ps of the full
netlist, and the stand-alone constraints.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` at commit b933053, in a clean checkout with an empty ``build/``,
rebuilt release 1.0, ran ECO 1 and signed off release 1.1 (run ``release_1_1``)::

   SIGNOFF PASS pbuf_sw_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS jessamine_pbuf_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Both now include the record check against ``runs/signoff.csv``. The project's checks passed on the ECO's
layout again (clamps, isolation, reset, scan shift, SLVT, flat timing, clock tree, summed drop, outline).

Run times
---------

Each stage of ``make eco1`` on 8 threads, rebuilt once more from the same release database, which gave
the same final DEF and netlist digests:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Wall time
   * - Synthesis of the patched top
     - 21.4 s
   * - Cone
     - 2.2 s
   * - Patch and placement
     - 5.7 s
   * - Route (two rounds)
     - 26.3 s
   * - Splice and its checks (three rounds)
     - 21.2 s
   * - Timing
     - 10.0 s
   * - Fill and extraction
     - 5.3 s
   * - GDS
     - 78.9 s

The whole ``make signoff`` of run ``eco1_record``, with release 1.0 already built, took 37 min 53 s, most
of it in the two sign-off runs, the project's checks and the read-back of the views.

What was not done
-----------------

- The bench runs at the register-transfer level, where a synchronizer never goes metastable, so each
  boundary offset always takes the same outcome. A write applied twice at a boundary offset would not be
  seen there.
- The extended run has no engine traffic, so a counter read after the reset is checked against its reset
  value only.
- A power-on with ``clk`` starting after ``presetn`` is released is not simulated. The interface document
  requires ``presetn`` while ``clk`` runs.
- The timing stage would repair with the layout's whole-die router, whose redrawn patches the splice does
  not follow. It had nothing to repair here.
