jessamine-pbuf integration notes
================================

jessamine-pbuf is one packet buffer slice for a cluster of four packet engines, and the chip carries 16 of
them side by side along the clock spine. Each slice is delivered as a placed and routed hard block of
253.44 x 158.4 um in ASAP7, timed for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It has an always-on
supply (VDD), a switched supply (VDD_SW) for banks 4 to 7 in the partition ``u_sw``, and a common ground
(VSS). The pins, registers and protocols are specified in the jessamine-pbuf interface document, and the
design in the jessamine-pbuf specification.

The notes describe release 1.2. Release 1.2 keeps release 1.1's function, pins, outline, grid, bumps and
port budgets, and clocks register groups and six SRAMs through clock gates (``runs/power_recovery.rst``).
Each table names the run or the command that made it. Tables of the clock, the IR drop and the timing
come from run ``release_1_2_record`` and its layouts. The bump and pin tables come from the layouts of
commit ceac13b (release 1.0), which the frozen floorplan has kept since. You get the current figures by
running the named command on a new layout.

Hand-off views
--------------

You build the views with ``make handoff-views``. It takes them from the final layouts of both levels,
writes them to ``build/handoff/`` and lists each file with its checksum in ``SHA256SUMS``. ``make
handoff-check`` reads each view back in KLayout and the timer, and compares the port timing of each
abstract with that of the full netlist at the same corner (``runs/handoff_views.rst``).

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
     - Final Verilog netlist of each level after scan stitching and ECOs, and one file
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

The abstracts refer every arc to the ``clk`` or ``pclk`` pin, so the clock latency inside the slice is
part of each setup, hold and output figure. They hold nominal delays, so you must apply the 5% early and
late derates to them as to the rest of the chip; without them an output shows up to 36 ps too much
slack. The resets (``rst_n``, ``presetn``) are bounded with the clock latency left out, which an
abstract cannot state, so take their budgets from the full netlist and the constraints. If you time the chip flat instead, read both netlists, link
the top over ``u_sw`` and read each level's SPEF, the partition's under ``u_sw``. The project's flat timing
check (``checks/flat_design.tcl``) loads the slice in this way.

Supplies
--------

VDD and VDD_SW have the same nominal voltage (0.70 V in the power intent), so no level shifters are used.
VDD_SW feeds only ``u_sw``, which is placed in the south-east corner of the slice, from (148.18, 2.16) to
(250.78, 98.28) um. Every output of ``u_sw`` is clamped low in the always-on domain while the switched
domain is not in use, so you can leave VDD_SW off without any effect on VDD logic or on traffic in pages 0
to 63.

Bumps
~~~~~

The slice expects flip-chip bumps on a 50 um grid centred on the die, 5 columns by 3 rows. Each bump lands
on a 16 um pad over the M9 straps of its own net, and every strap under the pad is a feed point of the IR
analysis. Power and ground alternate as a checkerboard, and the power sites over ``u_sw`` carry VDD_SW.
The table gives the bump centres from the south-west corner of the die, with the number of straps under
each pad in parentheses. It comes from the top floorplan of commit ceac13b, which writes the feed points
that the sign-off configuration of the top lists.

.. list-table:: Bump sites, layout of commit ceac13b
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Row
     - x = 26.72 um
     - x = 76.72 um
     - x = 126.72 um
     - x = 176.72 um
     - x = 226.72 um
   * - y = 129.2 um
     - VSS (3)
     - VDD (3)
     - VSS (4)
     - VDD (3)
     - VSS (3)
   * - y = 79.2 um
     - VDD (3)
     - VSS (4)
     - VDD (3)
     - VSS (4)
     - VDD_SW (3)
   * - y = 29.2 um
     - VSS (3)
     - VDD (3)
     - VSS (4)
     - VDD_SW (3)
     - VSS (3)

This gives 5 VDD, 2 VDD_SW and 8 VSS bumps, with 15, 6 and 28 feed points. The grid is centred on the
die, so two slices that abut on their east and west edges have 53.44 um between their nearest bump
columns. The IR analysis holds only for bumps at these sites. Where your chip's grid puts them elsewhere,
the analysis must be run again with your sites.

IR drop
~~~~~~~

The limit is 3% static drop per rail at 1.25 times the full streaming power, which is 2.4% at streaming
power, the power at which the grid is analysed. The drops of the two levels add on VDD_SW and VSS, so the
2.4% is split into 2.0% for the top and 0.4% for ``u_sw``. The analysis holds every feed point at the
nominal voltage, so the whole budget lies between the pads and the cells. The drop in the package, the
bumps and the board is outside it, and you must budget it at chip level.

.. list-table:: Static IR drop at streaming power, run release_1_2_record
   :header-rows: 1
   :widths: 22 26 26 26

   * - Rail
     - Top (at most 2.0%)
     - ``u_sw`` (at most 0.4%)
     - Both levels (at most 2.4%)
   * - VDD
     - 1.136%
     - not present
     - 1.136%
   * - VDD_SW
     - 1.310%
     - 0.254%
     - 1.564%
   * - VSS
     - 1.111%
     - 0.392%
     - 1.503%

Each sum adds the unrounded drops of the two sign-off reports, as the project's IR check (``make checks``)
does. The streaming workload draws 62.2 mW at TT in the same run, 26.7 mW of it in ``u_sw`` on VDD_SW.
The power and the drop are estimates, because the SRAM power is the stated 3 mW for each data bank and
1 mW for each page-table macro, and because the activity comes from a simulation without cell delays.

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
its pins of ports 0 and 1. The top's SRAM clock pins hang on the tree three levels above the leaf buffers,
through their own clock gates, and those of ``u_sw`` on the net of its clock pin, so every SRAM is clocked
ahead of the flip-flops. About 70% of the flip-flops are clocked through one of 117 clock gates (109 at
the top, 8 in ``u_sw``), which ``scan_en`` opens in shift.

Neighbouring slices balance to the mean clock arrival at the top's registers, and every port budget of the
slice counts from that mean (see Port budgets). The tables give the arrivals from the clock pin for each
mode and corner, as ``make clock-latency`` measures them on the final layouts of run
``release_1_2_record`` with that run's parasitics. The command runs one timer session of two threads for each mode and
corner, about a minute each, so ``make -j2 clock-latency`` stays within four threads. Each arrival is the
midpoint of the early and the late arrival, which sheds the 5% derates. The columns are as follows.

- Mean, Min and Max are taken over the flip-flops of both levels, and Skew is Max less Min.
- Late is the latest late arrival, which the 350 ps limit holds.
- Top is the mean over the top's own registers. It is the reference of the port budgets and the figure
  that sign-off reports.
- SRAM gives the range of the SRAM clock pins. They are clocked early on purpose to meet the macros' hold,
  and they are not part of the skew.
- Slew is the transition at the clock pin with the pin driven by a BUFx2_ASAP7_75t_R, as in the block's
  timing. A slower edge from your spine adds to every figure.

In func_swoff the domain clock is stopped, so only the top's registers are measured.

``clk``, from ``make clock-latency`` on the layouts of run ``release_1_2_record`` (ps):

==========  ======  =====  =====  =====  ====  =====  =====  =======  ==============  ====
Mode        Corner  Mean   Min    Max    Skew  Late   Top    u_sw     SRAM            Slew
==========  ======  =====  =====  =====  ====  =====  =====  =======  ==============  ====
func        SS      268.0  232.7  290.3  57.7  313.0  271.7  240.5    193.6 to 218.6  36.5
func        TT      207.1  177.7  226.8  49.1  244.0  210.0  185.1    150.6 to 170.5  23.9
func        FF      174.0  148.1  192.3  44.2  206.8  176.4  155.6    126.7 to 144.4  17.9
func_swoff  SS      271.7  253.5  290.3  36.9  313.0  271.7  stopped  204.0 to 218.6  36.5
func_swoff  TT      210.0  194.9  226.8  31.9  244.0  210.0  stopped  155.9 to 170.5  23.9
func_swoff  FF      176.4  162.9  192.3  29.4  206.8  176.4  stopped  129.6 to 144.4  17.9
scan_shift  SS      268.0  232.7  290.3  57.7  313.0  271.7  240.5    193.6 to 218.6  36.5
scan_shift  TT      207.1  177.7  226.8  49.1  244.0  210.0  185.1    150.6 to 170.5  23.9
scan_shift  FF      174.0  148.1  192.3  44.2  206.8  176.4  155.6    126.7 to 144.4  17.9
==========  ======  =====  =====  =====  ====  =====  =====  =======  ==============  ====

``pclk`` reaches the 90 flip-flops of the APB slave, its synchronizers and its reset synchronizer, all in
the top. Its arrivals are the same in every mode.

``pclk``, from ``make clock-latency`` on the layouts of run ``release_1_2_record`` (ps):

======  =====  =====  =====  =====  =====  =====
Corner  Mean   Min    Max    Skew   Late   Slew
======  =====  =====  =====  =====  =====  =====
SS      58.3   57.8   58.7   0.9    64.2   30.8
TT      43.8   43.3   44.4   1.1    48.2   20.3
FF      35.8   35.2   36.5   1.2    39.5   15.3
======  =====  =====  =====  =====  =====  =====

The top's mean agrees with the mean arrivals in the top's sign-off report to 0.1 ps. The project's clock
tree check (``make check-clock-tree``) measures in the same way and holds these limits.

Port budgets
------------

Every budget counts from the mean clock arrival at the top's registers, given in the Top column above. An
input budget is the time that your logic may take from the clock edge at that mean to the slice's pin, and
an output budget is the time that it may take from the pin to the next edge at that mean. If your
registers are balanced to the same mean, the budgets are your own path delays. Seen from the clock
pin, each budget is shifted by the mean arrival of its corner (271.7 ps for ``clk`` at SS), and the
stand-alone SDC of each corner states that shift.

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
     - 450 ps
     - 500 ps
     - 520 ps in, 470 ps out
   * - Power handshake
     - ``sw_pwr_ack`` in, ``sw_pwr_req`` out
     - ``clk``
     - 400 ps
     - 400 ps
     - 570 ps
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
     - 450 ps
     - 500 ps
     - 520 ps in, 470 ps out
   * - Scan chain 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``pclk``
     - 4 ns
     - 4 ns
     - 5.7 ns

In scan_shift both clocks run at 10 ns with 30 ps of setup uncertainty. The engine, handshake and APB ports
keep their functional budgets there, and every scan port gets 4 ns at each end, which leaves 5.97 ns inside.

The minimum input and output delay of every port is 0 for hold. The inside figure is what remains of the
cycle after the budget and the setup uncertainty (30 ps on ``clk`` and 300 ps on ``pclk``). The block was
timed with each input driven by a BUFx2_ASAP7_75t_R and each output loaded with 4 fF. In sign-off the
registers behind the ``clk`` ports are clocked within 18.2 ps of the mean at SS (run
``release_1_2_record``, against 50 ps allowed), so each of them sees its budget to within that amount.

``rst_n`` and ``presetn`` are asynchronous. Their assertion is bounded to one ``clk`` cycle into their
synchronizers, and their release is not timed, so you can drive them from any reset tree. ``test_mode``
and ``scan_en`` are held constant in each mode and are not timed.

Pins
----

The signal pins are on M5 on the north and south edges and on M6 on the west edge. The table comes from the
pin order view of the final layout of commit ceac13b, which gives every pin.

.. list-table:: Pin groups, layout of commit ceac13b
   :header-rows: 1
   :widths: 44 12 28 16

   * - Pins
     - Edge
     - Position from the south-west corner
     - Layer
   * - ``eng0_*`` (277 pins)
     - north
     - 10.52 to 63.52 um
     - M5
   * - ``eng1_*``
     - north
     - 72.54 to 125.53 um
     - M5
   * - ``eng2_*``
     - north
     - 127.84 to 180.83 um
     - M5
   * - ``eng3_*``
     - north
     - 189.85 to 242.84 um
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
     - 132.06 to 136.09 um
     - M5
   * - Chains 10 and 11
     - south
     - 145.50 to 146.08 um
     - M5

Each engine group runs from west to east in the order ``req_valid``, ``req_ready``, ``req_opcode``,
``req_context``, ``req_offset``, ``req_wdata``, ``rsp_valid``, ``rsp_status``, ``rsp_rdata``, each bus
with its highest bit first. The west group runs from south to north in the order ``pclk``, ``presetn``,
``psel``, ``penable``, ``pwrite``, ``pprot``, ``paddr``, ``pstrb``, ``pwdata``, ``prdata``, ``pready``,
``pslverr``, ``rst_n``, ``sw_pwr_req``, ``sw_pwr_ack``. Chains 10 and 11 lie beside the west edge of
``u_sw``, and chain 9 comes first from the west because it runs through the APB registers.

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
     - 2 rising edges after it falls, with the outputs at their reset values after the third edge
     - 4 rising edges after it rises
     - ``req_ready`` stays low while the page table is cleared, and the first cycle with ``req_ready``
       high follows the 261st rising edge after ``rst_n`` rises.
   * - ``presetn``
     - ``pclk``
     - 4 cycles
     - 2 rising edges after it falls
     - 4 rising edges after it rises
     - ``pready`` stays low while the APB side is in reset, and an access still presented is served as
       a new one.

At power-on, hold both resets low for at least their minimum lengths with both clocks running. You may
release them together or in either order, because the register file serves no APB request until the APB
side has left reset. The project's reset check holds each reset for exactly its minimum length and releases
both together.

A core reset alone (``rst_n``) clears the ports, caches, allocator and registers, and it power-cycles
VDD_SW through the handshake, so the upper banks lose their contents. An APB reset alone (``presetn``)
resets only the APB slave. What a reset of one domain does to a transfer in flight is given in the
interface document (section A reset during a transfer between clocks). Assert ``presetn`` while ``clk``
runs for at least three cycles at power-on, since that reset alone sets up the APB handshake. Release 1.0
served an APB access twice if ``rst_n`` fell between its acknowledge and its answer; release 1.1 does not. The domain reset of ``u_sw`` is made inside the slice by the power
sequencer and has no pin.

Scan and test mode
------------------

The slice has 12 scan chains. No chain crosses a supply domain or a clock, and the 8 reset synchronizer
flip-flops are left out of the chains. Chains 0 to 7 return their data inverted.

.. list-table:: Scan chains, final netlists of run release_1_2_record
   :header-rows: 1
   :widths: 14 12 30 14 30

   * - Chain
     - Clock
     - Domain
     - Flip-flops
     - Output
   * - 0 to 7
     - ``clk``
     - top, VDD
     - 943 each
     - inverted
   * - 8
     - ``clk``
     - top, VDD
     - 944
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
layout writes, and the scan shift check of the project found the same lengths and the inversions when it
shifted a pattern through every chain of the final netlists. ``scan_en`` opens every clock gate, so each
flip-flop is clocked in every shift cycle whatever its gate's functional enable holds.

For a scan test, hold ``test_mode`` high for the whole test, power VDD_SW and wait for ``sw_pwr_ack``
before you shift. In test mode ``sw_pwr_req`` is forced high, the domain clock runs, and the clamps are
open while ``sw_pwr_ack`` is high, so chains 10 and 11 return their data through the clamps. If ack is low
they return zeros. Shift with ``scan_en`` high and both ``clk`` and ``pclk`` at 100 MHz, with the shift
budgets given in Port budgets.

Estimates and open points
-------------------------

These figures rest on the typical-only SRAM views, which the specification marks as estimates.

- The slack of every path that starts or ends at an SRAM macro, in sign-off and in the abstracts. The
  macros' cell delays are derated by 10% to cover the missing corners.
- The power and the IR drop, which take the stated macro power.

The DRC deck ran on a sample of windows, 84 of the top's 416 and 36 of the 110 of ``u_sw`` in run
``signoff_4``. The SRAM macros are black boxes at DRC and LVS, and LVS traces the metal to the cells' pins
without extracting devices, because the kit has no LVS deck. The kit has no antenna rules either, so
antennas were not checked.

These were not checked at all:

- Capture in test mode, and the switching of ``scan_en`` between shift and capture. Only shift is a timed
  mode.
- The slice with your clock spine. The arrivals assume a BUFx2_ASAP7_75t_R at each clock pin.
- Dynamic IR drop and electromigration of the grid, and the drop in the package and bumps.
- Timing at corners other than SS, TT and FF, and with wire parasitics that differ by corner.
