Timing closure of the final layouts
===================================

This record covers the closure work on the layouts that replaced those of commit 30e0f70 (run
``signoff_3``): the clock distribution, hold at its cause, the worst paths of each level and the tests
that answer the last surviving mutants. The RTL is unchanged since its freeze at da3a4fb. The new layouts
were built at commit ceac13b and signed off in run ``signoff_4``.

Clock distribution
------------------

The latency report by branch of the previous layout showed that the tree was balanced to one branch:
the one through the domain clock gate into ``u_sw``, whose own tree adds about 130 ps after its clock
pin. That pin sat at the north-west corner of ``u_sw``, 218 um of Manhattan distance from the clock pin
in the south-west, and the gate was the ICGx1 in RVT that the RTL names. The tree builder took three
levels and the gate to reach it (194 ps at the tree stage), and it then added levels to the top's own
branches until the top's flip-flops matched ``u_sw``'s.

Three structures were built from the same netlists and judged at the clock tree stage, and the kept one
also by the flat clock tree check on the final layout:

- The planned trunk: three BUFx16f along the foot of the bank row (at the clock pin, in the channel of
  banks 2 and 3 and in the walk channel) feeding the domain clock gate, with a tap for each band and
  column (bank row, arbiter row and port band, split at the channels), and the tree builder below each
  tap (``-clk_nets``). The builder balanced each tap's tree on its own but not the taps against each
  other, so the registers spread from 143 to 314 ps. Balancing them by hand would have meant delay
  chains at every early tap, and the latest tap was already within 8 ps of the kept structure's latest
  register, so the trunk was not taken further.
- The builder from the clock pin with the gate sized up to ICGx4 in SLVT and ``u_sw``'s clock pin moved
  to its south-west corner. The branch into ``u_sw`` became direct, but ``u_sw``'s own tree, now started
  at a corner, spread its registers over 48 ps.
- The same with ``u_sw``'s clock and reset pins in the middle of its west edge, between the pins of ports
  0 and 1 (kept). The branch into ``u_sw`` is 166 um long, and ``u_sw``'s own tree starts near its middle
  and needs one level less.

.. table:: Clock tree of the top by branch at the clock tree stage, estimated wires, SS (ps)

   ==============================  ==========  ============  ============
   Branch                          Before      Trunk         Kept
   ==============================  ==========  ============  ============
   u_sw clock pin                  194.1       141.0         147.5
   Bank row registers, mean        371.1       249.9         301.0
   Arbiter row registers, mean     368.8       261.9         306.5
   Port band registers, mean       366.0       273.9         306.5
   All top registers, range        356 to 382  143 to 314    291 to 323
   Data bank SRAM clock pins       328 to 342  147 to 198    241 to 246
   Page-table SRAM clock pins      340 to 341  251 to 254    220 to 221
   Levels of buffers to a leaf     8           7             6
   ==============================  ==========  ============  ============

The table comes from ``make clock-branches``. Estimated wires read about 10% slower than extracted ones.

.. table:: Flat clock tree check on the final layouts, all registers of both levels (ps)

   ======  ==========  =====================  =====  ======================  ========================
   Corner  Layout      Insertion (latest)     Skew   Mean top / u_sw         SRAM pins before the mean
   ======  ==========  =====================  =====  ======================  ========================
   SS      before      332.9                  27.4   301.7 / 290.6           19 to 34
   SS      kept        277.8                  42.4   244.8 / 223.1           31 to 67
   TT      before      256.4                  19.8   232.3 / 225.6           not recorded
   TT      kept        211.1                  32.8   187.1 / 172.4           21 to 52
   FF      before      214.2                  16.1   193.8 / 190.2           not recorded
   FF      kept        174.4                  27.5   155.4 / 144.9           16 to 43
   ======  ==========  =====================  =====  ======================  ========================

Insertion at SS fell from 332.9 to 277.8 ps, which leaves 21% of the 350 ps cap against the 10% aimed
at, and skew stays well under 80 ps. The skew rose because the top's registers now sit 22 ps after
``u_sw``'s on average. The figures are the same in every mode, but func_swoff counts the top's registers
alone (27.0 ps of skew at SS). Both layouts were measured by the project's flat clock tree check on
sign-off's parasitics (runs ``signoff_3`` and ``signoff_4``).

The plan clocks the SRAMs about 50 ps early. The top's data banks now come 48 to 51 ps before the mean
of both levels and the page tables 67 ps, taken three levels above the leaf buffers (two before). Inside
``u_sw`` the tree has three levels, and the root's own net, the earliest the SRAMs can take, brings them
12 to 14 ps before ``u_sw``'s own mean (31 to 35 ps before the mean of both levels). A branch of their own from
ahead of the root would need a buffer at the pin in front of the tree, which was not built.

Hold at its cause
-----------------

The final ECO of the previous layout added 2,318 hold buffers at the top and 839 in ``pbuf_sw``, almost
all at FF. The hold ends under the repair's 10 ps margin at FF on the routed top, grouped by start point,
were:

.. code-block:: text

   corner FF: 1520 endpoints with hold slack below 10
     1151  engN_req_wdata[*]
      116  u_bankN.bank_wdata_q[*]
       55  engN_req_offset[*]
       32  pwdata[*]
       20  engN_req_opcode[*]
       20  engN_req_context[*]

So the input fan-out was the main cause: each engine request bit reaches the six queue entries of its
port with a minimum input delay of 0, and each entry was repaired on its own. Two more causes showed in
the buffers' loads. The bank input registers feed the SRAM data pins, whose 50 ps hold the SRAM clocks
were not early enough to cover, and the layout's hold repair also pads ends that already meet its margin:
on one routed top, 282 ends under 10 ps took 1,430 buffers.

Each cause got its fix:

- A new stage after the clock tree, ``port_hold``, times the slow and fast corners and delays each input
  whose hold misses 15 ps at FF once, with BUFx2 cells behind its port buffer ahead of the fan-out, as
  far as its setup slack allows (60 ps kept).
- The top's SRAMs are clocked about 50 ps early, as above.
- The hold repairs take an option from the hook folder that mends only the ends under the margin.

.. table:: Hold buffers and hold slack (previous layout against this one)

   =================================  ============  ============  ============  ============
   Figure                             Top before    Top after     pbuf_sw       pbuf_sw
                                                                  before        after
   =================================  ============  ============  ============  ============
   Buffers behind the port buffers    0             622           0             2
   Hold buffers of the repairs        2,851         254           844           340
   Inputs delayed at the ports        0             469           0             1
   Worst input hold at FF ahead of    no stage      -8.5 ps       no stage      -3.3 ps
   the port delay (estimated wires)
   Worst input hold at FF behind it   no stage      +11.1 ps      no stage      +4.6 ps
   Worst hold slack at sign-off       +11.7 ps      +7.6 ps       +12.1 ps      +7.8 ps
   =================================  ============  ============  ============  ============

At the top the buffers for hold fell from 2,851 to 876, and in ``pbuf_sw`` from 844 to 342. The issue
inputs of ``pbuf_sw`` were not the cause there: one input was delayed, and its remaining repairs sit at
the SRAM data pins, which its SRAM clocks (12 to 14 ps early) do not cover.

Tests for the last mutants
--------------------------

Sign-off's mutant draw of ``signoff_3`` left five survivors in ``pbuf_bank`` at the ``pbuf_sw`` level and
one in ``pbuf_tcache`` at the top. The RTL and the layout stay as they are, and the benches got better.

The bank survivors change only the data SRAM's pins while the bank is idle (91 and 109, the enable
register stuck at 1) or the bank's output register during a write slot (95, 97 and 107). No top-level
port shows either, because ``rsp_rdata`` is zero for writes. The benches now use their own model of the
data SRAM, which behaves as the kit's model does and fails when a chip enable is high while no request
has been open for four cycles. A bench of ``pbuf_sw`` alone (``pbuf_sw_tb``, seeds 1 to 3) checks in every
cycle that each SRAM pin follows the grants and that a write slot returns the bank's last read. Sign-off
runs it as an extra bench of ``pbuf_sw``. The first failing line of each mutant:

========  ===========================  ==============================================================
Mutant    Run                          First error
========  ===========================  ==============================================================
91        test=latency                 bank 7 SRAM ce_in 1 while no request is open
109       test=latency                 bank 6 SRAM ce_in 1 while no request is open
95        pbuf_sw_tb, seeds 2, 3       p2_return_data for a write to bank 4 is not the last read
97        pbuf_sw_tb, seeds 2, 3       as 95
107       pbuf_sw_tb, seeds 2, 3       p2_return_data for a write to bank 5 is not the last read
========  ===========================  ==============================================================

In run ``signoff_4`` every mutant of ``pbuf_sw``'s two draws is caught (30 of 30 and 20 of 20), and
sign-off set aside 98 and 100 by its own rule (idle SRAM pins). A release counts the design's own bench
alone, and there 95, 97 and 107 survive again, which leaves the control draw at 17 of 20 (85% against
70%). The benches also pass with the kit's own SRAM model in place of the project's.

The translation cache survivor inverts bit 2 of the replacement pointer's increment, so the pointer
visits the 16 entries in another order and still replaces the oldest fill first. ``make
check-tcache-mutant`` writes the mutated module from ``rtl/pbuf_tcache.sv`` and has the equivalence tool
prove it equal to the original at every output, from reset with the registers free. Its broken run
inverts bit 0, which holds the pointer at entry 0, and the proof then finds a difference:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)        bit 2 inverted, against the original RTL
   tcache_mutant: PASS
   Verdict: NOT-EQUIVALENT (exit 1)    bit 0 inverted
   tcache_mutant: failed on the broken input, as it must

Worst paths and margins
-----------------------

These figures come from the layouts of commit ceac13b, signed off in run ``signoff_4``, in which both
levels passed every timing check. You regenerate them with ``make closure-paths``, which writes
``build/closure-paths/summary.txt`` and one timer log per level, mode and corner beside it. Each session
reads the level's final netlist, the parasitics that sign-off extracted at that corner and the mode's
constraints with propagated clocks. The top is timed flat with u_sw's own netlist and parasitics below
it, so a path across u_sw's pins is timed from end to end. Setup is taken at SS and hold at FF. The make
variables ``CLOSURE_TOP_SPEF``, ``CLOSURE_SW_SPEF``, ``CLOSURE_TOP_REPORT`` and ``CLOSURE_SW_REPORT``
point the sessions at the parasitics and report of another sign-off run.

A group is defined by the ends of its paths, and a path can fall in more than one group. An input port
that feeds u_sw, for example, counts as a port input and as a partition boundary path.

==================  ================================================
Group               Paths
==================  ================================================
core to core        from a flip-flop to a flip-flop, in either clock
SRAM read           from an SRAM macro
SRAM write          into an SRAM macro
port input          from an input port other than a clock
port output         to an output port
partition boundary  through a pin of u_sw, at the top only
==================  ================================================

The SRAM macros have typical timing views only, so the SRAM rows are estimates.

.. table:: Setup margin at SS by group (ps)

   ==================  ========  ==============  ==============  ============  ==================
   Group               Top func  Top func_swoff  Top scan_shift  pbuf_sw func  pbuf_sw scan_shift
   ==================  ========  ==============  ==============  ============  ==================
   core to core        +60.9     +60.9           +233.6          +238.0        +9238.0
   SRAM read           +232.9    +232.9          +9232.9         +587.2        +9587.2
   SRAM write          +89.4     +89.4           +9089.4         +609.2        +9609.2
   port input          +91.1     +91.1           +957.4          +20.3         +9020.3
   port output         +129.6    +129.6          +5038.8         +28.0         +9028.0
   partition boundary  +90.1     none            +5662.9
   ==================  ========  ==============  ==============  ============  ==================

.. table:: Hold margin at FF by group (ps)

   ==================  ========  ==============  ==============  ============  ==================
   Group               Top func  Top func_swoff  Top scan_shift  pbuf_sw func  pbuf_sw scan_shift
   ==================  ========  ==============  ==============  ============  ==================
   core to core        +7.6      +7.6            +7.6            +9.6          +9.6
   SRAM read           +146.1    +146.1          +146.1          +175.8        +175.8
   SRAM write          +7.8      +16.9           +7.8            +7.8          +7.8
   port input          +9.1      +9.1            +10.1           +9.1          +9.1
   port output         +52.4     +52.4           +51.3           +67.6         +67.6
   partition boundary  +30.4     none            +31.4
   ==================  ========  ==============  ==============  ============  ==================

In the functional mode the top's setup margin is set by its core to core paths. The SRAM write, partition
boundary and port input groups lie less than 31 ps above them, and the SRAM read and port output groups
keep more than 125 ps. In ``pbuf_sw`` the port budgets set the margin, the input budget first and the
output budget 7.7 ps above it, while the partition's own core and SRAM paths keep more than 230 ps.

The top SRAMs now take their clock three levels above the leaf buffers. Against the layouts of run
``signoff_3`` this raised the top's SRAM read margin in the functional mode from +193.8 to +232.9 ps and
lowered its SRAM write margin from +137.6 to +89.4 ps. The worst SRAM write path runs from port 3's
``t_blocked`` flag to an address pin of the walker's first page table copy (``u_walk.u_table_a``). Its
capture clock arrives at 164 ps against a launch at 259 ps, and 79 ps of that difference remains after
pessimism removal.

With VDD_SW off the constraints take u_sw out of timing and hold every clamp closed, so no path crosses
its pins. The scan shift mode keeps the functional 1 ns bounds on the APB crossings and the reset inputs,
and these set its core and port input margins, not the 10 ns shift clock.

Worst setup paths at SS
~~~~~~~~~~~~~~~~~~~~~~~

The functional mode with VDD_SW off has the same three paths as the functional mode, since none of them
touches u_sw. The scan shift mode of ``pbuf_sw`` repeats its functional paths with 9 ns more slack.

===============  ========  ====================================  =================================  ==================
Level and mode   Slack ps  Start                                 End                                Limited by
===============  ========  ====================================  =================================  ==================
top, func        +60.9     ``u_alloc.u_page[0]``                 ``gen_port[2].u_port.t_ppage[5]``  logic depth
top, func        +61.7     ``u_alloc.u_page[0]``                 ``gen_port[2].u_port.t_ppage[3]``  logic depth
top, func        +69.8     ``gen_port[3].u_port.queue_head[5]``  ``gen_port[3].u_port.t_ppage[5]``  logic depth
top, scan_shift  +233.6    ``u_apb.addr_q[5]``                   ``u_regs.count_q[3][24]``          APB crossing bound
top, scan_shift  +234.3    ``u_apb.addr_q[9]``                   ``u_regs.count_q[8][23]``          APB crossing bound
top, scan_shift  +235.4    ``u_apb.addr_q[5]``                   ``u_regs.count_q[1][19]``          APB crossing bound
pbuf_sw, func    +20.3     ``p0_issue_wdata[93]``                ``u_bank6.bank_wdata_q[93]``       port budget
pbuf_sw, func    +27.6     ``p0_issue_wdata[93]``                ``u_bank5.bank_wdata_q[93]``       port budget
pbuf_sw, func    +28.0     ``u_bank6.rdata_q[107]``              ``p3_return_data[107]``            port budget
===============  ========  ====================================  =================================  ==================

The top's two worst paths start at the allocator's shootdown page ``u_alloc.u_page``, which is compared
with the 16 entries of every port's translation cache. A match masks the hit that selects the physical
page for ``t_ppage``. The page register's output first passes six buffers and an inverter (247 ps) that
spread it over the four caches. The compare then takes four levels (234 ps), and a buffer and six levels
of page selection take another 273 ps. The launch clock arrives 44 ps after the capture clock, and 16 ps
of that is common path that the timer removes, so the tree costs 28 ps. A copy of ``u_page`` for each
port, placed beside its cache, would take most of the fanout buffering off this path and would be tried
first. Serving the allocator's leaf buffer earlier would win back part of the 28 ps.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                   29.4    0.6  261.2 ^ u_alloc.u_page[0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)
        8    9.2   53.7   95.4  356.7 ^ u_alloc.u_page[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_R)
        5    4.9   20.6   31.0  603.9 v rebuffer7048/Y (BUFx3_ASAP7_75t_L)
        2    1.4   33.5   71.6  838.4 v _37602_/Y (OR5x1_ASAP7_75t_R)
        1    0.6   16.2   25.7 1111.7 ^ _46594_/Y (AO21x1_ASAP7_75t_R)
                   25.1    0.5 1217.1 ^ gen_port[2].u_port.t_ppage[5]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
                         -30.0 1187.1   clock uncertainty
                          16.2 1203.3   clock reconvergence pessimism
                         -30.5 1172.7   library setup time
                                 60.9   slack (MET)

The third path is the lookup itself. Port 3's queue head pointer selects the head entry's tag (142 ps
with a buffer), five more cells spread it over the 16 tag comparators (179 ps), and the compare and the
page selection take the remaining nine levels. The tree costs 14 ps here. The largest single arc is an
OR5x2 of 106 ps at the end of the compare. A register that holds the head entry's tag would take the head
multiplexer off this path, and would be tried after the copies of ``u_page``.

In scan shift the worst paths are APB address fields into the register file's counters. They are bounded
to one core period with the clock latency left out, so only the 744 ps of data path and the setup time
count against the 1 ns bound. They keep more than 230 ps, so nothing is planned for them. The address
decode, with 12 levels and five buffers, is where time would be gained.

In ``pbuf_sw`` the input budget of 550 ps counts from the mean clock arrival at its registers (151 ps),
so the write data of port 0 arrives at 701 ps. The capture register is clocked 17 ps ahead of that mean.
Two buffers carry the bit from its pin, and the second, a BUFx2 in the L flavor, drives four loads and
20.8 fF with a 139 ps slew. Together with the wire after it they take 172 ps, and the slow edge also
slows the AND-OR cell that follows. The bank's port multiplexer takes three levels (157 ps). A stronger
buffer in place of ``rebuffer2798`` would be tried first. The second path is the same bit into bank 5.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                         550.0  701.0 ^ input external delay
        1    5.8   48.4   22.2  723.3 ^ p0_issue_wdata[93] (in)
        1    8.8   74.0   63.7  786.9 ^ rebuffer291/Y (BUFx2_ASAP7_75t_R)
        4   20.8  139.2   74.1  867.4 ^ rebuffer2798/Y (BUFx2_ASAP7_75t_L)
                  157.9   27.9  895.3 ^ _09437_/B1 (AO32x1_ASAP7_75t_R)
        1    0.6   24.8   70.6  966.0 ^ _09437_/Y (AO32x1_ASAP7_75t_R)
        1    0.7   18.8   36.9 1051.9 ^ _09968_/Y (AO21x1_ASAP7_75t_R)
                               1072.2   data required time
                                 20.3   slack (MET)

The third path carries bank 6's read data to port 3's return bus against the output budget of 600 ps. An
inverter in the L flavor drives five loads (60 ps with a 127 ps slew), and an AO221x2 in the same flavor
takes 102 ps into the output buffer. Faster flavors for these two cells would be tried here.

In the flat top every path across u_sw's pins keeps at least +90.1 ps, so the partition's boundary
budgets, not its wires or logic, set its +20.3 ps.

Worst hold paths at FF
~~~~~~~~~~~~~~~~~~~~~~

The scan shift mode has the same three hold paths as the functional mode at both levels. With VDD_SW off,
the top's two SRAM paths inside u_sw drop out and the two core paths marked func_swoff take their place.

===============  ========  ===============================================  ===================================================  =======================
Level and mode   Slack ps  Start                                            End                                                  Limited by
===============  ========  ===============================================  ===================================================  =======================
top              +7.6      ``gen_port[0].u_port.u_tcache.entry_tag[7][4]``  ``gen_port[0].u_port.u_tcache.entry_tag[14][4]/SI``  scan stitch, clock skew
top              +7.8      ``u_sw/u_bank7.bank_wdata_q[11]``                ``u_sw/u_bank7.u_sram.u_macro/wd_in[11]``            SRAM hold time
top              +7.9      ``u_sw/u_bank7.bank_wdata_q[127]``               ``u_sw/u_bank7.u_sram.u_macro/wd_in[127]``           SRAM hold time
top, func_swoff  +8.7      ``gen_port[0].u_port.rsp_rdata[74]``             ``gen_port[2].u_port.u_tcache.entry_tag[2][3]/SI``   clock skew
top, func_swoff  +8.9      ``gen_port[1].u_port.track_status[0][1]``        ``gen_port[1].u_port.track_status[1][1]/D``          clock skew
pbuf_sw          +7.8      ``u_bank7.bank_wdata_q[11]``                     ``u_bank7.u_sram.u_macro/wd_in[11]``                 SRAM hold time
pbuf_sw          +7.9      ``u_bank7.bank_wdata_q[127]``                    ``u_bank7.u_sram.u_macro/wd_in[127]``                SRAM hold time
pbuf_sw          +8.4      ``u_bank6.bank_wdata_q[68]``                     ``u_bank6.u_sram.u_macro/wd_in[68]``                 SRAM hold time
===============  ========  ===============================================  ===================================================  =======================

The top's worst path is a scan stitch in port 0's translation cache, from one flip-flop's output straight
to the next one's scan input with no cell between. The two clock branches share the first four buffers of
the tree, and after pessimism removal the capture clock is still 17 ps late. The clock-to-Q of 41 ps
covers that, the hold time of 6.5 ps and the 10 ps uncertainty. The two core paths with VDD_SW off have
one cell each, and their capture clocks are 25 and 23 ps late after pessimism removal.

The SRAM paths run from a bank's write data register through one inverter to the macro's data pin. The
clock-to-Q of 40 ps, the inverter and its wire (22 ps in all) cover the macro's hold time of 50 ps and
the uncertainty, with the macro's clock 4 to 5 ps early after pessimism removal. That hold time comes
from the typical timing view, so these figures are estimates. The ECO stage of ``pbuf_sw``'s layout timed
the first of them at +10.0 ps after its hold repair, and the 2.1 ps lost between there and sign-off was
not traced.

Every path here meets hold with the 10 ps uncertainty counted, and lies 1.1 to 2.4 ps below the 10 ps
margin that the layout's hold repair aims for.

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

Each session compares its worst slack with sign-off's figures for the same mode and corner in
``report.json`` and fails when they are more than 3 ps apart. Every session passed. Sign-off times the
top with u_sw's timing view in place of its netlist, and the two differences that remain both come from
that.

Hold at SS differs by 1.9 ps in the functional and scan shift modes. The flat session also times the
paths inside u_sw, and the worst of them (a scan stitch from ``owner_r_q[4]`` to
``u_bank5.rdata_q[118]``) gives +26.6 ps, which is ``pbuf_sw``'s own figure. The view contains no such
path, so sign-off reports the top's own worst at +28.5 ps. With VDD_SW off the two agree.

Setup at FF differs by 1.1 ps in the functional modes, on the path from ``eng2_req_valid`` to
``gen_port[2].u_port.queue_wdata[4][7]``. The engine ports' budgets count from the mean clock arrival at
the registers. The flat session takes that mean over u_sw's registers as well and puts it at 165.0 ps,
where sign-off has 166.1 ps. The data path is the same in both.

===================  ======  ========  ===========  =======  ===========
Level and mode       Corner  Setup ps  Sign-off ps  Hold ps  Sign-off ps
===================  ======  ========  ===========  =======  ===========
top, func            SS      +60.9     +60.9        +26.6    +28.5
top, func            FF      +290.7    +289.6       +7.6     +7.6
top, func_swoff      SS      +60.9     +60.9        +28.5    +28.5
top, func_swoff      FF      +290.7    +289.6       +7.6     +7.6
top, scan_shift      SS      +233.6    +233.6       +26.6    +28.5
top, scan_shift      FF      +610.6    +610.6       +7.6     +7.6
pbuf_sw, func        SS      +20.3     +20.3        +26.6    +26.6
pbuf_sw, func        FF      +179.3    +179.3       +7.8     +7.8
pbuf_sw, scan_shift  SS      +9020.3   +9020.3      +26.6    +26.6
pbuf_sw, scan_shift  FF      +9179.3   +9179.3      +7.8     +7.8
===================  ======  ========  ===========  =======  ===========

A session was also run against a copy of ``pbuf_sw``'s report from ``signoff_4`` with the functional
setup figure at SS raised by 10 ps, and it failed as it must:

.. code-block:: text

   closure-paths: pbuf_sw, func at SS
     FAIL: worst setup slack 20.3 ps, sign-off 30.3 ps, 10.0 ps apart

The typical corner was not timed by these sessions. The delays that a path is split into (clock
arrivals, cells, wires, setup and hold times) are read from the timer's JSON report, which rounds
them to about 1 ps, while every slack is the timer's own figure.

Failing inputs of the project's checks
---------------------------------------

``make checks`` passed on these layouts with sign-off's parasitics of ``signoff_4``, and ``make
checks-broken`` then ran each check once on a broken copy of the same final netlists, layouts and reports
(5.6 minutes). Every one failed for its own reason:

.. code-block:: text

   clamp_nets: failed on the broken input, as it must      (one clamp removed)
   clamp_nets: failed on the broken input, as it must      (one clamp held open)
   isolation: failed on the broken input, as it must
   reset_x: failed on the broken input, as it must
   scan_shift: failed on the broken input, as it must
   slvt_share: failed on the broken input, as it must      (every pbuf_sw cell made SLVT)
   flat_timing: failed on the broken input, as it must     (400 ps of setup uncertainty)
   clock_tree: failed on the broken input, as it must      (a weak root buffer)
   clock_tree: failed on the broken input, as it must      (a 60 ps clock slew limit)
   ir_sum: failed on the broken input, as it must          (VDD_SW drop raised by 2.5 points)
   ir_sum: failed on the broken input, as it must          (VSS drop missing)
   outline: failed on the broken input, as it must         (a shortened die)

Not checked
-----------

The trunk of buffers was judged at the clock tree stage alone and never routed. The worst paths were not
timed at TT. ``pbuf_sw``'s SRAM clocks stay about 37 ps short of the plan's early schedule, and the hold
delay at their data pins is the price. Sign-off's hold slack (+7.6 ps at the top, +7.8 ps in ``pbuf_sw``)
lies below the 10 ps margin that the layout's repair aims for, because its parasitics differ slightly
from the layout's, and it is met. The whole sign-off of ``signoff_4`` failed only its record items (the
moved cell area of ``pbuf_sw`` and the new die aspect figure, which a run with ``--record`` writes) and,
through them, the top's ``levels`` item; every check of the design passed.
