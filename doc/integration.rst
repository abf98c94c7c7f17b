jessamine-pbuf integration notes
================================

jessamine-pbuf is one packet buffer slice for a cluster of four packet engines, and the chip carries 16 of
them side by side along the clock spine. Each slice is delivered as a placed and routed hard block of
250.0 x 156.25 um in ASAP7, timed for 1.2 GHz (833.3 ps) at the slow corner (SS, 0.63 V, 100 C). It has an
always-on supply (VDD), a switched supply (VDD_SW) for banks 4 to 7 in the partition ``u_sw``, and a common
ground (VSS). The pins, registers and protocols are specified in the jessamine-pbuf interface document, and
the design in the jessamine-pbuf specification.

The notes describe release 1.5, the 1.2 GHz speed grade of the slice with the HOLD field of CTRL. It has
release 1.4's ports, registers, power intent and limits, laid out again from the RTL on a die re-sized to 53%
flat utilization, with HOLD as an ordinary register and the spare cells placed after the last timing repair.
The die is smaller than release 1.4's, so a chip that took the release 1.4 slice needs this one's footprint
and pin positions (section Footprint). Release 1.4 keeps the old footprint, and you build its views at its
commit cff1f07. Release 1.2 remains the 1.0 GHz grade, and its integration notes are those of its commit
a367c78.

Each table names the run or the command that made it. The footprint, bump, pin, scan chain and spare cell
tables come from the layouts of release 1.5. The tables of the clock, the IR drop and the timing come from
run ``release_1_3_record`` and its layouts, in which both levels signed off and every check of ``make
signoff`` passed. Release 1.5 places and routes both levels again on the smaller die, so these are not its
own figures, and you get those by running the named command on its layouts.

Hand-off views
--------------

You build the views with ``make handoff-views``. It takes them from the final layouts of both levels,
writes them to ``build/handoff/`` and lists each file with its checksum in ``SHA256SUMS``. ``make
handoff-check`` reads each view back in KLayout and the timer, and compares the port timing of each
abstract with that of the full netlist at the same corner (run record Hand-off views).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS (``jessamine_pbuf.gds``)
     - Layout of the top with ``u_sw`` merged in. The SRAM macros have no layout in it, because the
       platform has none, so you must merge their layout at chip level.
   * - LEF (``jessamine_pbuf.lef``)
     - Outline, signal pins, blockages, and the supply pins VDD, VDD_SW and VSS on M9 as the strap pieces
       under each bump pad, one port for each bump
   * - Netlist (``netlist/``)
     - Final Verilog netlist of each level with its scan chains and spare cells, and one file
       (``jessamine_pbuf_hier.v``) that holds the top with ``u_sw`` as a hierarchy, both modules together
   * - UPF
     - Power intent with PD_TOP on VDD and PD_SW (``u_sw``) on VDD_SW, the isolation mapped onto the
       ``pbuf_clamp`` instances, and no level shifters
   * - Liberty (``lib/jessamine_pbuf_MODE_CORNER.lib``)
     - One timing abstract for each mode (func, func_swoff, scan_shift) at each of SS, TT and FF, each
       written in a session of its own
   * - SDC (``sdc/LEVEL.MODE.CORNER.sdc``)
     - Constraints of each mode at each corner that stand alone, for the top and for ``u_sw``. The port
       budgets are resolved for the final clock tree as fixed delays, and a comment in each file gives
       the clock latency that it assumes.
   * - SPEF (``spef/LEVEL_CORNER.spef``)
     - Parasitics of both levels for each corner, each file from its own extraction. The kit has one set
       of extraction rules, so the files of one level hold the same values at every corner.
   * - Pin order (``jessamine_pbuf.pins.txt``)
     - Every signal pin with its edge, its position along the edge and its layer

The abstracts refer every arc to the ``clk`` or ``pclk`` pin, so the clock latency inside the slice is part of
each setup, hold and output figure. They hold nominal delays, so you must apply the 5% early and late derates
to them as to the rest of the chip, or an output shows too much slack. The resets (``rst_n``, ``presetn``) are
bounded with the clock latency left out, which an abstract cannot state, so take their budgets from the full
netlist and the constraints. If you time the chip flat instead, read both netlists, link the top over ``u_sw``
and read each level's SPEF, the partition's under ``u_sw``. The project's flat timing check
(``checks/flat_design.tcl``) loads the slice in this way.

Footprint
---------

The die is 1.6 times as wide as it is high and the flat utilization of both levels is 53%. Against release
1.4 the die lost 3.44 um of width and 2.15 um of height, the core shrank from the east and the north, and
``u_sw`` moved west with it. Every signal pin keeps its edge, its layer and its place in the order, so only
the positions change (section Pins). Coordinates are from the south-west corner of the die.

.. list-table:: Footprint of release 1.5 against release 1.4 (um)
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.5
     - Release 1.4
   * - Die
     - 250.0 x 156.25
     - 253.44 x 158.4
   * - Core
     - (2.592, 2.16) to (245.592, 151.74)
     - (2.592, 2.16) to (250.776, 155.52)
   * - ``u_sw`` (102.6 x 96.12)
     - (142.992, 2.16) to (245.592, 98.28)
     - (148.176, 2.16) to (250.776, 98.28)
   * - Bump columns
     - x = 25, 75, 125, 175, 225
     - x = 26.72 to 226.72, same pitch
   * - Bump rows
     - y = 28.125, 78.125, 128.125
     - y = 29.2, 79.2, 129.2
   * - North edge (engine pins)
     - y = 156.25
     - y = 158.4
   * - ``clk`` pin
     - x = 27.228 on the south edge
     - the same

Supplies
--------

VDD and VDD_SW have the same nominal voltage (0.70 V in the power intent), so no level shifters are used.
VDD_SW feeds only ``u_sw``, which is placed in the south-east corner of the slice, from (142.99, 2.16) to
(245.59, 98.28) um. Every output of ``u_sw`` is clamped low in the always-on domain while the switched
domain is not in use, so you can leave VDD_SW off without any effect on VDD logic or on traffic in pages 0
to 63.

Bumps
~~~~~

The slice expects flip-chip bumps on a 50 um grid centred on the die, 5 columns by 3 rows. Each bump lands
on a 16 um pad over the M9 straps of its own net, and every strap under the pad is a feed point of the IR
analysis. Power and ground alternate as a checkerboard, and the power sites over ``u_sw`` carry VDD_SW.
The table gives the bump centres from the south-west corner of the die, with the number of straps under
each pad in parentheses. It comes from the top floorplan of release 1.5, which writes the feed points that
the sign-off configuration of the top lists.

.. list-table:: Bump sites, top floorplan of release 1.5
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Row
     - x = 25 um
     - x = 75 um
     - x = 125 um
     - x = 175 um
     - x = 225 um
   * - y = 128.125 um
     - VSS (3)
     - VDD (3)
     - VSS (3)
     - VDD (3)
     - VSS (3)
   * - y = 78.125 um
     - VDD (3)
     - VSS (3)
     - VDD (3)
     - VSS (3)
     - VDD_SW (4)
   * - y = 28.125 um
     - VSS (3)
     - VDD (3)
     - VSS (3)
     - VDD_SW (3)
     - VSS (3)

This gives 5 VDD, 2 VDD_SW and 8 VSS bumps, with 15, 7 and 24 feed points. The VDD_SW bumps at (175,
28.125) and (225, 78.125) um lie over ``u_sw``. The die is 250 um wide and the grid is centred on it, so two
slices that abut on their east and west edges keep the 50 um pitch across the joint, and two that abut on
their north and south edges have 56.25 um between their nearest bump rows. The IR analysis holds only for bumps
at these sites. Where your chip's grid puts them elsewhere, the analysis must be run again with your sites.

IR drop
~~~~~~~

The limit is 3% static drop per rail at 1.25 times the full streaming power, which is 2.4% at streaming
power, the power at which the grid is analysed. The drops of the two levels add on VDD_SW and VSS, so the
2.4% is split into 2.0% for the top and 0.4% for ``u_sw``. The analysis holds every feed point at the
nominal voltage, so the whole budget lies between the pads and the cells. The drop in the package, the
bumps and the board is outside it, and you must budget it at chip level.

.. list-table:: Static IR drop at streaming power, run record_1_7
   :header-rows: 1
   :widths: 22 26 26 26

   * - Rail
     - Top (at most 2.0%)
     - ``u_sw`` (at most 0.4%)
     - Both levels (at most 2.4%)
   * - VDD
     - 1.276%
     - not present
     - 1.276%
   * - VDD_SW
     - 0.886%
     - 0.226%
     - 1.112%
   * - VSS
     - 1.116%
     - 0.277%
     - 1.393%

Each sum adds the unrounded drops of the two sign-off reports, as the project's IR check (``make
check-ir-sum``) does. The streaming workload draws 65.1 mW at 1.2 GHz and TT in the same run, 22.3 mW of it in
``u_sw`` on VDD_SW, which the top takes from the partition's own sign-off (release 1.5: 74.6 and 31.8 mW).
Of the total, 31.2 mW is the fixed SRAM power of the grade, 3.6 mW for each data bank and 1.2 mW for each
page-table macro, which is the specification's 3 mW and 1 mW scaled with the clock. The power and the drop
are estimates, because the SRAM power is a stated figure and because the activity comes from a simulation
without cell delays.

In that run the top's largest drops on VDD_SW and VSS lie at ``u_sw``, near (221.5, 45.4) um (6.2 and 7.9 mV),
and that on VDD at the clock root buffer at (24.4, 15.9) um (8.8 mV). Every clock root
buffer is placed at least 5.4 um, two strap pitches, from the end of its row. At the end of a row beside an
SRAM halo the rail is fed from one side only, and the partition's root buffer there dropped 0.602% on VSS
before it was moved (run record Speed grade at 1.2 GHz).

Board regulator
~~~~~~~~~~~~~~~

The board regulator drops VDD_SW when the line card runs at half rate, and it is switched only through the
chip's power controller. When the regulator feeds VDD_SW of several slices, the controller may drop the
rail only when the request of each of those slices is low. The upper banks lose their contents whenever
the rail drops.

Power controller
----------------

Each slice has one handshake, ``sw_pwr_req`` out and ``sw_pwr_ack`` in. Both are timed on ``clk`` and pass
no synchronizer, so the controller must drive ``sw_pwr_ack`` from ``clk`` as it reaches the slice. The
controller must keep these rules.

- Raise ``sw_pwr_ack`` only after ``sw_pwr_req`` has risen and the rail is up and stable.
- Keep the rail on while ``sw_pwr_ack`` is high.
- When ``sw_pwr_req`` falls, drop the rail and then lower ``sw_pwr_ack``.
- Complete a drop, with the rail off and ``sw_pwr_ack`` low, before you answer a new request. A core reset
  of the slice drops the request at once, also during power-up while ack is still low, and the slice
  asks again as soon as it sees ack low.
- If the rail must go down without a request (a fault), lower ``sw_pwr_ack`` at least 3 ``clk`` cycles
  before the rail leaves its valid range.
- In test mode ``sw_pwr_req`` is held high. Keep the rail on throughout a scan test.

.. list-table:: Handshake timing
   :header-rows: 1
   :widths: 46 54

   * - Event
     - Timing
   * - ``sw_pwr_req`` and ``sw_pwr_ack`` change
     - Synchronous to ``clk``, with the budgets given in Port budgets. ``sw_pwr_req`` comes from a
       register and is forced high in test mode.
   * - Ack first seen high, to the domain in use
     - The domain is held in reset for exactly 8 cycles, and it is in use (STATE ON) from the next edge.
   * - Ack first seen low, to the clamps closed
     - The clamps close at the next edge, because their enable is a register.
   * - Ack low, to the rail leaving its valid range
     - At least 3 ``clk`` cycles. The third cycle covers the clamp register and gates, so no unknown
       value from the falling domain passes the clamps.
   * - ``rst_n`` falls, to ``sw_pwr_req`` low
     - After the third rising edge of ``clk``

The slice adds no timeout. If ack never comes, the slice stays in UP, and upper pages are neither allocated
nor accessed. The software sequences for power-down and power-up are given in the interface document
(section Power-down and power-up).

Clock
-----

``clk`` enters on the south edge at x = 27.23 um, near the south-west corner where the chip spine passes.
``pclk`` enters on the west edge with the APB pins. It is asynchronous to ``clk``, and its tree needs no
balancing with the spine. The slice's own tree holds the insertion delay from the ``clk`` pin to every
flip-flop of both levels to at most 350 ps, and the skew over them to at most 80 ps.

The branch into ``u_sw`` passes the domain clock gate, an ICGx4 in SLVT that is placed in the top beside
the clock and reset pins of ``u_sw``. These pins are in the middle of the partition's west edge, between
its pins of ports 0 and 1. The top's six SRAM clock pins hang on the tree three levels above the leaf
buffers, each through its own clock gate. The four SRAMs of ``u_sw`` are clocked from the net of the
partition's clock pin, each through its own clock gate (an ICGx4_ASAP7_75t_SL placed beside the macro,
enabled by the macro's ``ce_in``), ahead of the partition's root buffer. Every SRAM is thus clocked ahead of
the flip-flops. About 70% of the flip-flops are clocked through one of 117 clock gates (109 at the top, 8 in
``u_sw``), which ``scan_en`` opens in shift, as it opens the ten SRAM clock gates.

Release 1.6 added the four gates in ``u_sw``. Up to release 1.5 those SRAMs took an edge in every cycle, and
their timing views charge 1.348 pJ on every edge, so the partition now draws about 9.5 mW less at TT. Each
gate's clock pin loads the partition's clock pin more than the buffer that it replaced, so the clock pin of
``u_sw``'s timing views rises from 27.0 to about 32 fF. Drive it as the slice's own tree does, from a clock
buffer beside the pin.

Neighbouring slices balance to the mean clock arrival at the top's registers, and every port budget of the
slice counts from that mean (see Port budgets). The tables give the arrivals from the clock pin for each mode
and corner, as ``make clock-latency`` measures them on the final layouts of run ``release_1_3_record`` with
that run's parasitics. The command runs one timer session of two threads for each mode and corner, about a
minute each, so ``make -j2 clock-latency`` stays within four threads. Each arrival is the midpoint of the
early and the late arrival, which sheds the 5% derates. The columns are as follows.

- Mean, Min and Max are taken over the flip-flops of both levels, and Skew is Max less Min.
- Late is the latest late arrival, which the 350 ps limit holds.
- Top is the mean over the top's own registers. It is the reference of the port budgets and the figure
  that sign-off reports.
- SRAM gives the range of the SRAM clock pins. They are clocked early on purpose to meet the macros' hold,
  and they are not part of the skew.
- Slew is the transition at the clock pin with the pin driven by a BUFx2_ASAP7_75t_R, as in the block's
  timing. A slower edge from your spine adds to every figure.

In func_swoff the domain clock is stopped, so only the top's registers are measured.

``clk``, from ``make clock-latency`` on the layouts of run ``release_1_3_record`` (ps):

==========  ======  =====  =====  =====  ====  =====  =====  =======  ==============  ====
Mode        Corner  Mean   Min    Max    Skew  Late   Top    u_sw     SRAM            Slew
==========  ======  =====  =====  =====  ====  =====  =====  =======  ==============  ====
func        SS      262.4  233.4  279.3  45.9  301.1  265.3  240.2    195.8 to 214.6  26.1
func        TT      204.1  180.8  219.3  38.5  234.7  206.2  188.1    154.8 to 167.2  17.4
func        FF      172.7  152.5  187.7  35.2  200.7  174.3  160.4    132.1 to 141.6  13.1
func_swoff  SS      265.3  254.1  279.3  25.2  301.1  265.3  stopped  205.4 to 214.6  26.1
func_swoff  TT      206.2  196.9  219.3  22.4  234.7  206.2  stopped  158.2 to 167.2  17.4
func_swoff  FF      174.3  165.7  187.7  22.0  200.7  174.3  stopped  132.5 to 141.6  13.1
scan_shift  SS      262.4  233.4  279.3  45.9  301.1  265.3  240.2    195.8 to 214.6  26.1
scan_shift  TT      204.1  180.8  219.3  38.5  234.7  206.2  188.1    154.8 to 167.2  17.4
scan_shift  FF      172.7  152.5  187.7  35.2  200.7  174.3  160.4    132.1 to 141.6  13.1
==========  ======  =====  =====  =====  ====  =====  =====  =======  ==============  ====

``pclk`` reaches the 90 flip-flops of the APB slave, its synchronizers and its reset synchronizer, all in
the top. Its arrivals are the same in every mode.

``pclk``, from ``make clock-latency`` on the layouts of run ``release_1_3_record`` (ps):

======  =====  =====  =====  =====  =====  =====
Corner  Mean   Min    Max    Skew   Late   Slew
======  =====  =====  =====  =====  =====  =====
SS      62.7   61.7   63.3   1.6    69.0   37.0
TT      46.5   45.5   47.1   1.7    51.1   24.3
FF      37.8   36.7   38.5   1.8    41.6   18.0
======  =====  =====  =====  =====  =====  =====

The top's mean agrees with the mean arrivals in the top's sign-off report to 0.1 ps. The project's clock
tree check (``make check-clock-tree``) measures in the same way and holds these limits.

The SRAMs are clocked early to meet the macros' hold without delay cells, and the paths into the SRAM pins pay
for it with part of their cycle, while the read data gains as much. The table gives how early each level's
SRAMs are clocked against the mean of the same level's registers, and the worst slack at the SRAM pins in the
sign-off of each level. The offsets come from ``make clock-latency`` and ``make check-clock-tree``, and the
slacks from the sign-off timing reports (``timing/MODE/CORNER/sta.tsv``), all of run ``release_1_3_record``.
The partition's slacks are those of ``u_sw`` alone at its budgets.

.. list-table:: SRAM clocks and the slack at the SRAM pins, run ``release_1_3_record`` (func mode, ps)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Top (6 SRAMs)
     - ``u_sw`` (4 SRAMs)
   * - Clock arrival less the level's register mean, SS
     - -59.9 to -50.7
     - -44.4 to -38.5
   * - The same at FF
     - -41.7 to -32.7
     - -28.3 to -23.0
   * - Worst setup slack into the SRAM pins, SS
     - +40.5
     - +325.0
   * - Worst hold slack at the SRAM pins, FF
     - +11.0
     - +8.6
   * - Worst setup slack of the read data, SS
     - +281.6
     - +518.4

The top's worst SRAM setup path runs from a port's miss register to the address pins of page-table copy B, and
the worst hold at both levels is at the write data pins of a data bank. Sign-off reads the hold at the SRAM
pins about 5 ps under the layout flow's view, so from release 1.5 the hold repair after routing aims 5 ps
higher there.

Port budgets
------------

Every budget counts from the mean clock arrival at the top's registers, given in the Top column above. An
input budget is the time that your logic may take from the clock edge at that mean to the slice's pin, and an
output budget is the time that it may take from the pin to the next edge at that mean. If your registers are
balanced to the same mean, the budgets are your own path delays. Seen from the clock pin, each budget is
shifted by the mean arrival of its corner (265.3 ps for ``clk`` at SS in run ``release_1_3_record``), and the
stand-alone SDC of each corner states that shift. The constraints refer each budget to the register clocked
nearest the mean. Sign-off picks it when it reads them, and from release 1.5 the layout stages pick it for
each corner once the wires are estimated or extracted, so that the flow times the ports as sign-off does.

.. list-table:: Port budgets of the functional modes, from the constraints and the sign-off limits
   :header-rows: 1
   :widths: 20 36 10 10 10 14

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
     - Inside
   * - Engine ports
     - ``eng<k>_req_*`` in, ``eng<k>_req_ready`` and ``eng<k>_rsp_*`` out
     - ``clk``
     - 375 ps
     - 417 ps
     - 428.3 ps in, 386.3 ps out
   * - Power handshake
     - ``sw_pwr_ack`` in, ``sw_pwr_req`` out
     - ``clk``
     - 334 ps
     - 334 ps
     - 469.3 ps
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``, ``pprot`` in, ``prdata``,
       ``pready``, ``pslverr`` out
     - ``pclk``
     - 4 ns
     - 4 ns
     - 5.7 ns
   * - Scan chains 0 to 8, 10 and 11
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - 375 ps
     - 417 ps
     - 428.3 ps in, 386.3 ps out
   * - Scan chain 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``pclk``
     - 4 ns
     - 4 ns
     - 5.7 ns

The engine and handshake budgets are 45%, 50% and 40% of the 833.3 ps period, the shares that release 1.2
gave them of 1.0 ns, so the engines and the power controller must meet the shorter cycle as well. The
APB budgets do not follow the core clock.

In scan_shift both clocks run at 10 ns with 30 ps of setup uncertainty. The engine, handshake and APB ports
keep their functional budgets there, and every scan port gets 4 ns at each end, which leaves 5.97 ns inside.

The minimum input and output delay of every port is 0 for hold. The inside figure is what remains of the
cycle after the budget and the setup uncertainty (30 ps on ``clk`` and 300 ps on ``pclk``). The block was
timed with each input driven by a BUFx2_ASAP7_75t_R and each output loaded with 4 fF. In sign-off the
registers behind the ``clk`` ports are clocked within 12.5 ps of the mean at SS (run
``release_1_3_record``, against 41.7 ps allowed, 5% of the period), so each of them sees its budget to
within that amount.

``rst_n`` and ``presetn`` are asynchronous. Their assertion is bounded to one ``clk`` cycle (833.3 ps) into
their synchronizers, and their release is not timed, so you can drive them from any reset tree. ``test_mode``
and ``scan_en`` are held constant in each mode and are not timed.

Partition budgets
~~~~~~~~~~~~~~~~~

The top and ``u_sw`` are signed off as separate levels, so the cycle of every path across the partition's
boundary is shared out between them. Each budget counts from the mean clock arrival at the registers of
``u_sw``. The top keeps 420 ps of the cycle for every input of ``u_sw`` (``p<k>_issue_*``, ``bank_grant_q``,
``rst_n``, ``scan_in``) and 380 ps for every output (``p<k>_return_data``, ``scan_out``). The partition keeps
the rest less the 30 ps setup uncertainty, which is 383.3 ps behind an input and 423.3 ps ahead of an
output. In the partition's own timing each pin is driven by a BUFx2_ASAP7_75t_R and loaded with 4 fF.

The split was taken from both levels' pin slacks, which ``make boundary-budgets`` lists for each pin group:
what the top needs, what the inside keeps, and the budget that would share the group's margin evenly. With
release 1.2's shares of the cycle (55% of it for inputs and 60% for outputs kept by the top, 458 and 500 ps)
the partition missed by 79.4 ps at its boundary, while the top needed at most 334 ps of the 500 ps that it
kept for the return data (run record Speed grade at 1.2 GHz). The outputs' share was therefore cut to 380 ps
and the inputs' to 420 ps. The table gives the worst margin of each group at these budgets, from the table of
``make boundary-budgets`` (``boundary_budgets.txt``) on the layouts of run ``run3`` at global route, before
the routing stage's repair. Top is the budget less what the top needs, Inside is the partition's own slack at
its budget, and Both levels is the slack of the whole path at the top with the partition's timing view.

.. list-table:: Margins of the pin groups of ``u_sw``, ``make boundary-budgets``, run ``run3`` (ps)
   :header-rows: 1
   :widths: 34 10 18 18 20

   * - Group
     - Pins
     - Top
     - Inside
     - Both levels
   * - ``p<k>_issue_wdata``
     - 512
     - -40.2 (port 0)
     - -10.8 (port 0)
     - +45.1
   * - ``p<k>_issue_addr``
     - 32
     - +57.5
     - +44.9
     - +165.9
   * - ``p<k>_issue_write``
     - 4
     - +95.6
     - +55.3
     - +150.9
   * - ``bank_grant_q``
     - 16
     - +154.0
     - -28.3
     - +172.6
   * - ``rst_n``
     - 1
     - +118.9
     - +45.0
     - +163.9
   * - ``scan_in``
     - 2
     - -15.1
     - +210.1
     - +196.5
   * - ``p<k>_return_data``
     - 512
     - +41.8
     - -11.1 (port 3)
     - +94.0
   * - ``scan_out``
     - 2
     - -93.0
     - +78.6
     - +24.4

At global route some groups were short on one side. The top needed 40.2 ps more than its share for the write
data of port 0 (``p0_issue_wdata``), and the inside needed 28.3 ps more for ``bank_grant_q``, 10.8 ps more for
``p0_issue_wdata`` and 4.1 and 11.1 ps more for the return data of ports 1 and 3. Every path across the
boundary still had positive slack with both levels together. After routing and its repair both levels meet the
sign-off timing at these budgets, and so does the flat timing across both levels, as the table below gives.
The ``scan_in`` and ``scan_out`` pins of ``u_sw`` belong to chains 10 and 11, whose paths at the top start or
end at the top's own scan ports and so carry those ports' budgets too. Their Top figure is therefore not a
split of the partition's cycle.

.. list-table:: Worst slack at sign-off and flat, run ``release_1_3_record`` (ps)
   :header-rows: 1
   :widths: 60 20 20

   * - Timing
     - Setup
     - Hold
   * - Top at sign-off, with the partition's timing view, every mode at SS, TT and FF
     - +25.3
     - +8.7
   * - ``u_sw`` alone at sign-off, at its budgets, every mode at SS, TT and FF
     - +17.0
     - +1.4
   * - Both levels flat (``make check-flat-timing``), func and func_swoff at SS
     - +25.3
     - +21.1
   * - Both levels flat, func and func_swoff at FF
     - +225.3
     - +7.6
   * - Both levels flat, scan_shift at SS
     - +143.2
     - +21.1
   * - Both levels flat, scan_shift at FF
     - +463.8
     - +8.1

The partition's own hold slack in that run is thin (+1.4 ps at FF from ``p2_issue_wdata[122]`` into the write
data register of bank 5), because its own timing takes the top's minimum input delay as 0. From release 1.5
the layout flow delays each early input behind its port buffer to 20 ps of hold slack on the placement
estimate, and it stops when the final layout of either level, timed at the fast corner alone as sign-off times
it, has less than 5 ps of hold slack.

Pins
----

The signal pins are on M5 on the north and south edges and on M6 on the west edge. The table comes from the
pin order view (``jessamine_pbuf.pins.txt``) of the final layout of release 1.5, which gives every pin.

.. list-table:: Pin groups, final layout of release 1.5
   :header-rows: 1
   :widths: 44 12 28 16

   * - Pins
     - Edge
     - Position from the south-west corner
     - Layer
   * - ``eng0_*`` (277 pins)
     - north
     - 9.18 to 62.17 um
     - M5
   * - ``eng1_*``
     - north
     - 70.04 to 123.04 um
     - M5
   * - ``eng2_*``
     - north
     - 125.15 to 178.14 um
     - M5
   * - ``eng3_*``
     - north
     - 186.01 to 239.00 um
     - M5
   * - ``pclk``, ``presetn``, APB, ``rst_n``, ``sw_pwr_req``, ``sw_pwr_ack`` (93 pins)
     - west
     - 89.30 to 112.85 um
     - M6
   * - ``clk``
     - south
     - 27.23 um
     - M5
   * - ``test_mode``, ``scan_en``, chains 0 to 9
     - south
     - 126.88 to 130.91 um
     - M5
   * - Chains 10 and 11
     - south
     - 140.32 to 140.89 um
     - M5

Each engine group runs from west to east in the order ``req_valid``, ``req_ready``, ``req_opcode``,
``req_context``, ``req_offset``, ``req_wdata``, ``rsp_valid``, ``rsp_status``, ``rsp_rdata``, each bus
with its highest bit first. The west group runs from south to north in the order ``pclk``, ``presetn``,
``psel``, ``penable``, ``pwrite``, ``pprot``, ``paddr``, ``pstrb``, ``pwdata``, ``prdata``, ``pready``,
``pslverr``, ``rst_n``, ``sw_pwr_req``, ``sw_pwr_ack``. Chains 10 and 11 lie beside the west edge of
``u_sw``, and chain 9 comes first from the west because it runs through the APB registers.

Against release 1.4 every pin keeps its edge, its layer and its order, and the pins move as the table gives.
``make pin-moves PINS_EARLIER=FILE`` compares the pin order view with an earlier release's, fails if a pin
changed its edge, layer or order, and prints how far each edge's pins moved.

.. list-table:: Pin moves from release 1.4, ``make pin-moves`` (um)
   :header-rows: 1
   :widths: 44 12 44

   * - Pins
     - Edge
     - Move
   * - ``eng0_*``
     - north
     - 1.344 west
   * - ``eng1_*``
     - north
     - 2.496 west
   * - ``eng2_*``
     - north
     - 2.688 west
   * - ``eng3_*``
     - north
     - 3.840 west
   * - All 1,108 north pins
     - north
     - 1.344 to 3.840 west (mean 2.592), and the edge 2.15 lower (y = 156.25 against 158.4)
   * - ``clk``
     - south
     - none (x = 27.228)
   * - ``test_mode``, ``scan_en`` and chains 0 to 11 (26 pins)
     - south
     - 5.184 west (``scan_in[0]`` at 127.644 against 132.828, ``scan_in[10]`` at 140.316 against 145.500)
   * - All 93 west pins
     - west
     - none

Resets
------

``rst_n`` and ``presetn`` are active low. Each is asserted asynchronously and released through a reset
synchronizer inside the slice. The clock of each reset must run while it is held, because the minimum
lengths count its cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 20 16 26

   * - Reset
     - Clock
     - Minimum length
     - Reaches the logic
     - Releases the logic
     - After the release
   * - ``rst_n``
     - ``clk``
     - 8 cycles
     - 2 rising edges after it falls, with the outputs at their reset values after the third edge and
       every ``req_ready`` low from the second edge on
     - 4 rising edges after it rises
     - ``req_ready`` stays low while the page table is cleared, and the first cycle with ``req_ready``
       high follows the 261st rising edge after ``rst_n`` rises.
   * - ``presetn``
     - ``pclk``
     - 4 cycles
     - 2 rising edges after it falls, with ``pready`` low from the second edge on
     - 4 rising edges after it rises
     - ``pready`` stays low while the APB side is in reset, and an access still presented is served as
       a new one.

At power-on, hold both resets low for at least their minimum lengths with both clocks running. You may
release them together or in either order, because the register file serves no APB request until the APB
side has left reset. The project's reset check holds each reset for exactly its minimum length and releases
both together.

A core reset alone (``rst_n``) clears the ports, caches, allocator and registers, and it power-cycles VDD_SW
through the handshake, so the upper banks lose their contents. An APB reset alone (``presetn``) resets only
the APB slave. What a reset of one domain does to a transfer in flight is given in the interface document
(section A reset during a transfer between clocks). Assert ``presetn`` while ``clk`` runs for at least three
cycles at power-on, since that reset alone sets up the APB handshake. Release 1.0 served an APB access twice
if ``rst_n`` fell between its acknowledge and its answer; release 1.1 does not. The domain reset of ``u_sw``
is made inside the slice by the power sequencer and has no pin.

Scan and test mode
------------------

The slice has 12 scan chains. No chain crosses a supply domain or a clock, and the 8 reset synchronizer
flip-flops are left out of the chains, as are the spare flip-flops. No chain ends on the first stage of a
synchronizer, so no ``scan_out`` pin is driven from a node that can be metastable. Chains 0, 3 and 6 return
their data inverted. HOLD's flip-flop (``u_regs.hold_q``) is an ordinary scan flip-flop at position 753 of
the 950 on chain 2.

.. list-table:: Scan chains, chain files of the final layouts of release 1.7
   :header-rows: 1
   :widths: 14 12 30 14 30

   * - Chain
     - Clock
     - Domain
     - Flip-flops
     - Output
   * - 0, 3 and 6
     - ``clk``
     - top, VDD
     - 949 each
     - inverted
   * - 1, 2, 4, 5, 7 and 8
     - ``clk``
     - top, VDD
     - 950 each
     - as shifted in
   * - 9
     - ``pclk``
     - top, VDD
     - 86
     - as shifted in
   * - 10 and 11
     - ``clk``
     - ``u_sw``, VDD_SW
     - 558 each
     - as shifted in, through the clamps

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The lengths are those of the chain files that the
layout writes (``build/layout/LEVEL/scan_chains.txt``). Every flip-flop passes its QN to the next, so a
chain of odd length returns its data inverted. The project's scan shift check (``make check-scan-shift``)
shifts a pattern through every chain of the final netlists and checks the lengths and the inversions.
``scan_en`` opens every clock gate, so each flip-flop is clocked in every shift cycle whatever its gate's
functional enable holds.

Against release 1.6 the top's ``clk`` chains hold two flip-flops more, because the registered count of
status-2 decisions is two bits wide and NOFREE has a flag for a step of two. The stitch shares them out anew,
so chains 1, 5 and 7 are one longer, chain 6 is one shorter, and the inversions of those four chains change.
The chains are stitched in placement order, so the order of the flip-flops along every chain changes as
well, and a test program written for an earlier release must be generated again.

For a scan test, hold ``test_mode`` high for the whole test, power VDD_SW and wait for ``sw_pwr_ack``
before you shift. In test mode ``sw_pwr_req`` is forced high, the domain clock runs, and the clamps are
open while ``sw_pwr_ack`` is high, so chains 10 and 11 return their data through the clamps. If ack is low
they return zeros. Shift with ``scan_en`` high and both ``clk`` and ``pclk`` at 100 MHz, with the shift
budgets given in Port budgets.

Spare cells
-----------

Both levels carry spare gates and flip-flops for a metal-only ECO. A layout stage of their own adds them after
the timing repair that follows routing, the last of the flow, and before fill. It locks every cell of the
design and puts the spares into free sites only, clear of the routed M1 and M2 wires, so that no design cell
moves and no repair has to work around a spare. Only the spares' tie nets are routed, with every design
wire held. A spare that a routing fault or an M1 patch of its tie touches is moved to other free sites,
because a patch over a cell's pin contacts breaks the deck's V0.M1.AUX.3 rule. The spares of ``u_sw`` sit in its rows
on VDD_SW and VSS, and those of the top in the top's rows on VDD and VSS, so a fix in either domain finds
spares on its own supply.

The spares stand in groups on a regular grid over each level's core, 25 um at the top and 30 um in
``u_sw``, whose rows lie in two channels and one strip over the banks. A grid point that falls on a macro
moves to the nearest row where a group fits, so the channels between the SRAMs get their own groups. Each
group is folded into three parts so that it fits among the placed cells, and every input of a fold is tied
low by the fold's one TIELOx1_ASAP7_75t_R. A spare flip-flop has its clock pin on the tie as well, so it is
on no clock tree, and every output is left open.

.. list-table:: Spare cells of each level, ``make spare-check`` on the final layouts of release 1.5
   :header-rows: 1
   :widths: 22 10 8 10 10 40

   * - Cell
     - A group
     - Fold
     - ``u_sw``
     - Top
     - Fixes it serves
   * - INVx1_ASAP7_75t_R
     - 2
     - 0
     - 14
     - 76
     - the polarity of a new term, or Q from a register's QN
   * - BUFx2_ASAP7_75t_R
     - 1
     - 0
     - 7
     - 38
     - a split load or a little hold delay on a changed net
   * - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 1 each
     - 0
     - 7 each
     - 38 each
     - any two-input term, with the inverters
   * - AND2x2_ASAP7_75t_R
     - 1
     - 0
     - 7
     - 38
     - a further clamp, the gate that ``pbuf_clamp`` places
   * - AOI21x1_ASAP7_75t_R
     - 1
     - 0
     - 7
     - 38
     - a priority or enable term, such as the request drop of row R2.2
   * - OAI21x1_ASAP7_75t_R
     - 1
     - 1
     - 7
     - 38
     - a priority or enable term, such as the bitmap enable of row R6.2
   * - AOI211x1_ASAP7_75t_R
     - 1
     - 1
     - 7
     - 38
     - the cone of ECO 1 (``u_regs.ack_q``)
   * - AO22x1_ASAP7_75t_R
     - 1
     - 1
     - 7
     - 38
     - a two-input multiplexer, since the kit has no MUX cell
   * - XOR2x1_ASAP7_75t_R
     - 1
     - 1
     - 7
     - 38
     - a compare, parity or counter bit
   * - DFFHQNx1_ASAP7_75t_R
     - 2
     - 2
     - 14
     - 76
     - a register stage, such as the two flip-flops behind each reset synchronizer of row R2.3
   * - ICGx1_ASAP7_75t_R
     - 1
     - 2
     - 7
     - 38
     - a clock gate of a register group, the cell of ``pbuf_clock_gate`` (rows R6.1 to R6.5)
   * - Total
     - 14
     -
     - 98
     - 532
     -

The ties of folds 0, 1 and 2 drive 12, 13 and 7 inputs, within the limit of 16 that the check holds.

The spare flip-flop is a plain DFFHQNx1, since a spare needs no scan, and it lies on no scan chain. It has
only a QN output, like the design's own flip-flops, because the kit's only rising-edge flip-flop with Q
(DFFHQx4) is barred by the cell choice.

.. list-table:: Spares and ties, ``make spare-check`` on the final layouts of release 1.5
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``u_sw``
     - Top
   * - Groups
     - 7
     - 38
   * - Spares
     - 98
     - 532
   * - Tie cells (release 1.4 in parentheses, one for each input)
     - 21 (224)
     - 114 (1,216)
   * - Most spare inputs on one tie
     - 13
     - 13
   * - Farthest point of the rows from a spare of one kind
     - 29.4 um (ICGx1)
     - 24.0 um (ICGx1)
   * - Farthest tie from its spare
     - 9.2 um
     - 10.5 um

The spares carry the prefix ``spare_`` and their group number, for example ``spare_12_aoi211x1_0``, and the
ties the group and fold, for example ``spare_12_tie_1``. The spare stage lists both in
``build/layout/LEVEL/spare_cells.txt``, one line each, with the columns role, name, master, group, x and y
in um, and driver. The driver of a spare line is its tie, and that of a tie line is the tie's net. The output
of ``make spare-check`` gives the counts and distances of the current layouts.

To use a spare in a metal-only ECO, you cut the one input that you need from its shared tie and route the
new net to it. The other inputs of that fold stay on the tie, and so do the unused inputs of the spare
itself. ``make spare-tie-trial`` shows this on a copy of the final top. It cuts an inverter's input from its
tie, drives it from the NAND2 of the same fold, routes the change on M1 and M2, and checks the copy with
``make spare-check``. The copy is not released.

``make spare-check`` reads both final DEFs and fails if a listed spare or tie is missing or has another cell,
if a spare input is floating or is not on its listed tie, if a tie drives more than its listed net or more
than 16 inputs, if a spare or tie lies off the row sites or overlaps another cell, if a spare output drives a
net, if a spare or its tie sits on the wrong supply, or if a point of the rows is farther than 30 um from a
spare of any kind. Given a list of the spares that an ECO wired, with the net of each pin, it also checks
those spares against the list. ``make spare-check-broken`` passes only if the check fails on a copy of the
top's DEF with one spare input floating and on one with a spare moved onto a design cell's site. ``make
spare-cost`` times each level before and after the spare stage, setup at SS and hold at FF, and tables the
change in worst slack by path group. It fails above 2 ps, and the spares cost under 1 ps at both levels in
this release's layouts.

In release 1.4, ECO 2 used seven spares of the top. Release 1.5 holds HOLD in the RTL, so every spare of
both levels is free.

Estimates and open points
-------------------------

These figures rest on the typical-only SRAM views, which the specification marks as estimates.

- The slack of every path that starts or ends at an SRAM macro, in sign-off and in the abstracts. The
  macros' cell delays are derated by 10% to cover the missing corners.
- The power and the IR drop, which take the grade's fixed macro power of 3.6 mW for each data bank and
  1.2 mW for each page-table macro, the specification's 3 mW and 1 mW scaled with the clock.

The DRC deck ran on a sample of windows, 84 of the top's 416 and 36 of the 110 of ``u_sw`` in run
``release_1_3_record`` and 80 of the top's 400 in release 1.6's runs, and found no fault outside the rules
that stock blocks break too, but for two contacts under M1 that the router had widened on all four sides in
release 1.6's first record run. Since release 1.6 the flow mirrors the cells that hold such contacts, and
the project's contact check covers both whole dies for that one rule (``runs/sram_gating.rst``). The SRAM macros are
black boxes at DRC and LVS, and LVS traces the metal to the cells' pins without extracting devices, because
the kit has no LVS deck. The kit has no antenna rules either, so antennas were not checked.

These points are open:

- The RTL equivalence run of release 1.3 against release 1.2, on which the proofs of this release against
  releases 1.3 and 1.4 build, took each register copy as its original once it had found, bit by bit, the same
  cell and the same nets on every input pin (data, clock, enable, set and reset). That proof therefore
  assumes that a copy and its original hold the same value. That is true from the first edge after a
  core reset for the shootdown flags and head pointers, which are reset. The page copies are not reset and
  agree from their first load, and a port reads its page copy only while its flag copy is set, which
  happens only in the cycle after a load. After power-up or a scan shift a copy can differ from its
  original until then. The copy assertions of ``make copy-checks`` compare them in all twelve runs of the
  testbench, from reset onward.
- The testbench runs the core clock at 0.8333 ns against the 10 ns APB clock, so every run is at the
  grade's 12:1 ratio. The resets run needs about 270,000 core cycles at that ratio, so its plusargs raise
  the testbench's watchdog from 200,000 to 400,000 cycles. The synchronizers' MTBF at 1.2 GHz is not
  computed.

These were not checked at all:

- Capture in test mode, and the switching of ``scan_en`` between shift and capture. Only shift is a timed
  mode, and no ATPG run was made.
- The slice with your clock spine. The arrivals assume a BUFx2_ASAP7_75t_R at each clock pin.
- Dynamic IR drop and electromigration of the grid, and the drop in the package and bumps.
- Timing at corners other than SS, TT and FF, and with wire parasitics that differ by corner.
