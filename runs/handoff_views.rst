Hand-off views
==============

The hand-off views were written from the final layouts of commit ceac13b, which were signed off in run
``signoff_4``, and each was read back in the tool that chip integration would use. You write them with
``make handoff-views`` and read them back with ``make -j4 handoff-check``. ``make -j4
handoff-check-broken`` runs every read-back once more on a broken copy of its view, where it must fail.
All the read-backs passed, and each failed on its broken view. They passed again, and failed again on
the broken views, in the clean checkout of release 1.0 (run ``release_1``, byte-identical layouts). The SRAMs have typical timing views only,
so every figure below that passes through a macro is an estimate.

The views
---------

``make handoff-views`` lays the folder ``build/handoff`` anew and lists every file with its checksum in
``SHA256SUMS``.

==============================================  ==========================================================
File                                            Contents
==============================================  ==========================================================
``jessamine_pbuf.gds``                          The top with the layout of u_sw merged in. The SRAMs are
                                                empty cells, since the platform has no layout of them.
``jessamine_pbuf.lef``                          The top's abstract. Signal pins are on M5 and M6, and VDD,
                                                VDD_SW and VSS are on M9 under the bump pads.
``netlist/jessamine_pbuf.v``, ``pbuf_sw.v``     The final netlist of each level
``netlist/jessamine_pbuf_hier.v``               Both modules in one file, with u_sw as a hierarchy
``jessamine_pbuf.upf``                          The power intent
``sdc/LEVEL.MODE.CORNER.sdc``                   Stand-alone constraints, nine of the top and six of pbuf_sw
``spef/LEVEL_CORNER.spef``                      Parasitics of each level at SS, TT and FF
``lib/jessamine_pbuf_MODE_CORNER.lib``          A timing abstract of the top for each mode and corner
``jessamine_pbuf.pins.txt``                     The signal pins edge by edge, in order along each edge
==============================================  ==========================================================

The platform has one set of extraction rules, so the three SPEF files of a level hold the same values.
Each is still written by an extraction of its own, under its corner's name. Every flat timing session
of the read-back found parasitics on every loaded net of both levels (``result unannotated 0``).

Supply pins at the bumps
------------------------

The top's abstract had given each supply as whole M9 straps across the die. Integration could not tell
the bump sites from that, and VSS had no pin at the two VSS bumps over u_sw, whose straps belong to the
partition's grid. Read back from the LEF of the ``signoff_3`` layouts, the check reported:

.. code-block:: text

   FAIL: LEF pin VDD has 33 shapes away from its bumps, first at (142.692,2.151;144.492,155.529)
   FAIL: LEF pin VDD_SW has 13 shapes away from its bumps, first at (249.092,5.16;250.892,96.36)
   FAIL: LEF pin VSS misses 7 bump feed points

The abstract now places each supply's pins with the floorplan's own bump script. A pin is each strap of
the bump's net under the 16 um pad, cut to the pad, with one LEF port per bump. KLayout read the new
views back as follows:

.. code-block:: text

   layout_views: GDS pbuf_sw placed at 148.176,2.16 with 276414 cell instances
   layout_views: GDS label VDD_SW: 1 on M9, 1 on an M9 pin
   layout_views: LEF pin VDD: 15 M9 shapes, 15 of 15 bump feed points covered
   layout_views: LEF pin VDD_SW: 6 M9 shapes, 6 of 6 bump feed points covered
   layout_views: LEF pin VSS: 28 M9 shapes, 28 of 28 bump feed points covered
   layout_views: 1228 of 1228 LEF signal pins labelled in the GDS

Stand-alone constraints
-----------------------

The constraints in ``constraints/`` count the port budgets from the mean clock arrival at the
registers, through an SDC procedure of the sign-off command that integration does not have. One session
for each level, mode and corner reads the final layout and its SPEF, takes the register that the
procedure chooses, and writes the constraints with that register's arrival added to every budget. A comment at the head of
each file states the latency that it assumes. The modes of a level assume the same latency.

=======  ===========  ================  ================  ================
Level    Clock        SS (ps)           TT (ps)           FF (ps)
=======  ===========  ================  ================  ================
Top      clk          232.7 / 269.3     179.3 / 206.4     149.7 / 172.6
Top      pclk         53.7 / 64.8       40.8 / 48.7       33.7 / 39.8
pbuf_sw  clk          136.0 / 157.8     101.6 / 117.7     83.1 / 95.7
=======  ===========  ================  ================  ================

Each entry is the early and the late arrival at the chosen register. The mean of all registers of the
top's clk is 251.0 ps at SS.

The first files took the early arrival for an output's -max budget, as the layout tool times a reference
pin. The sign-off timer takes the late arrival for every -max budget and the early one for every -min
budget, at outputs too, so the stand-alone outputs came out 36.4 ps tighter than the constraints they
stand for:

.. code-block:: text

   FAIL: func_SS: eng0_rsp_rdata[0] setup differs by -36.4 ps (194.5 against 230.9)
   FAIL: func_SS: eng0_rsp_rdata[0] hold differs by -36.3 ps (160.1 against 196.4)

The files now follow the sign-off timer. The read-back times each level in OpenSTA under its own and
under its stand-alone constraints, and the port slacks agree within 0.3 ps in every mode and corner at
both levels. The layout session and the timer each choose their own register near the mean arrival, so
1 ps is allowed. Note that the layout tool's own timing of the output budgets is therefore up to 36 ps
more pessimistic than sign-off's.

Timing abstracts
----------------

All nine abstracts had been written with the functional constraints, because the stage runner sets the
level's own SDC after the mode's. The func_swoff and scan_shift abstracts differed from the functional
ones only in their library name. The hand-off sessions now set the mode's constraints last. Compared
with the full netlists at SS, the functional abstract failed in the other two modes:

.. code-block:: text

   FAIL: scan_shift_SS: scan_out[11] setup differs by +640.2 ps (5658.5 against 5018.2)
   FAIL: scan_shift_SS: sw_pwr_ack setup differs by +4108.9 ps (9127.1 against 5018.2)
   FAIL: scan_shift_SS: sw_pwr_req hold is timed in one view only (None against 223.52)
   FAIL: func_swoff_SS: scan_in[10] setup is timed in one view only (None against 300.216)

Each abstract is read with the top's LEF in OpenROAD, on a top that holds one instance of the block,
and timed under the stand-alone constraints of its mode and corner. The reference is the full netlists
of both levels with their SPEF, timed flat in OpenSTA under the same constraints. The abstracts hold
nominal delays, so integration must apply the 5% derate of the constraints to them, as this comparison
does. Without the derate the outputs read up to 36.3 ps more slack than the netlists at SS.

The worst difference of each group over the three modes, in ps, is given below. A positive figure means
that the abstract shows more slack than the netlists.

=================  ======  =====  ======  ======  ======
Ports              Side    Check  SS      TT      FF
=================  ======  =====  ======  ======  ======
Engine requests    input   setup  -11.7   -9.2    -8.4
Engine requests    input   hold   -8.3    +5.2    +6.2
Engine responses   output  setup  +7.2    +6.6    +7.0
Engine responses   output  hold   -6.6    -6.1    -6.4
APB requests       input   setup  +0.7    +0.8    +0.8
APB requests       input   hold   -5.7    -3.6    -2.2
APB responses      output  setup  +0.8    +0.7    +0.8
APB responses      output  hold   -0.7    -0.7    -0.8
Power handshake    input   setup  -8.5    -6.8    -5.6
Power handshake    input   hold   +3.3    +4.1    +4.5
Power handshake    output  setup  +5.6    +5.4    +5.6
Power handshake    output  hold   -5.1    -5.0    -5.2
Scan               input   setup  -6.0    -6.1    -6.1
Scan               input   hold   +6.7    +6.7    +7.0
Scan               output  setup  +9.0    +8.8    +9.1
Scan               output  hold   -7.5    -7.4    -7.7
=================  ======  =====  ======  ======  ======

The check allows 15 ps either way. The reset inputs are shown but not judged. Their budget is a maximum
delay that ignores the clock latency, while the abstract's arcs hold the latency inside the block, so
the abstract shows 224 ps more slack at rst_n at SS. Take the reset budgets from the full netlist. Ports
held by case analysis and the unread inputs (``paddr[1:0]`` and ``pprot``) have no timing in either view.

Broken views
------------

=========================================  ===========================================================
Broken view                                Failure
=========================================  ===========================================================
LEF without VDD_SW                         ``LEF has no VDD_SW pin on M9``
GDS without the VDD_SW label               ``GDS has no VDD_SW label on an M9 pin``
Hierarchical netlist without pbuf_sw       ``u_sw is not a module of the netlist``
Top SPEF at SS without its first net       ``1 loaded nets have no parasitics (clk)``
Functional SS abstract, setup of           ``eng0_req_valid setup differs by -52.6 ps``
eng0_req_valid 50 ps longer
Functional SS constraints, eng0_req_valid  ``eng0_req_valid setup differs by -50.1 ps``
50 ps later
=========================================  ===========================================================

Not checked
-----------

The UPF and the pin order are copied, not read back. The abstracts were compared at the ports only,
not at their minimum period and pulse width arcs. The partition's own timing views, which the top's
layout uses, are not part of the hand-off and were not compared. No timer other than OpenSTA read the
abstracts or the constraints.
