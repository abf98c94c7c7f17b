jessamine-pbuf specification
============================

jessamine-pbuf is one packet buffer slice of a router network processor. The chip carries 16 slices, one
for each cluster of packet engines. Four engines read and write 128-bit lines of virtual pages through four
ports. Each port translates its requests in a private translation cache, a shared page-walk pipeline
refills the caches from a page table, and per-bank arbiters send the translated requests through a crossbar
to eight data banks. An allocator maps a physical page on the first write to a virtual page and returns it
when the page is freed. Banks 4 to 7 are supplied from VDD_SW, a rail that the board drops when the line
card runs at half rate.

The block is built in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C), the speed grade of release
1.3. Release 1.4 added the HOLD field of CTRL, which stops the event counters, as a metal-only change (ECO 2).
Release 1.5 has the same function with HOLD as an ordinary register in the RTL (see RTL freeze), laid out
again on a die re-sized to 53% flat utilization (see Floorplan and clocking). Release 1.2 is the same design
at 1.0 GHz. It has about 50,000 standard cells and 10 SRAM macros. The pins, registers and protocols are
specified in the jessamine-pbuf interface document, and the results of the design review are kept in Design
review.

Address map
-----------

A virtual line is named by a 4-bit context and a 10-bit line offset. The offset holds the virtual page in
bits 9:4 (64 pages of 256 bytes) and the line within the page in bits 3:0 (16 lines of 16 bytes).

The page table has one 8-bit entry for each context and virtual page, 1,024 entries in all. An entry holds a
valid bit (bit 7) and the physical page (bits 6:0). Four entries are packed into a 32-bit word, so the table
is 256 words. The word address is ``{context, vpage[5:2]}`` and ``vpage[1:0]`` selects the byte. Two copies
of the table are kept so that two walks can read in one cycle. An update writes both copies in the same
cycle.

Physical memory has 128 pages of 16 lines, 2,048 lines in all. Pages 0 to 63 (the lower half) are
interleaved by line over banks 0 to 3, and pages 64 to 127 (the upper half) over banks 4 to 7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Bits
   * - Bank
     - ``{ppage[6], line[1:0]}``
   * - Address in the bank
     - ``{ppage[5:0], line[3:2]}``

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - banks 0 to 7
     - fakeram_256x128
     - 16.72 x 84.0
     - Data, one line a word
   * - page tables A and B
     - fakeram7_256x32
     - 8.36 x 42.0
     - The two copies of the page table

Each macro is used through a wrapper (``pbuf_sram_256x128``, ``pbuf_sram_256x32``). The macros have no
write mask, so a page-table update reads, modifies and writes a whole word. The pins of both macros are on
their west edge on M4, and they block M1 to M4. Both come with one typical Liberty view (218 ps clock to
output, 50 ps setup and hold). Timing through them is therefore an estimate, and their cell delays are
derated by 10%, twice the derate of the other cells.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Module
     - Level
     - Function
   * - ``jessamine_pbuf``
     - top
     - Top level with the always-on logic, banks 0 to 3 and the clamps
   * - ``pbuf_port`` (4)
     - top
     - Request queue, translation cache, T stage, issue register and response register
   * - ``pbuf_tcache``
     - top
     - 16 entries, fully associative on context and virtual page, round-robin replacement, shootdown by
       physical page
   * - ``pbuf_walk``
     - top
     - Walk arbiter (two walks a cycle), page-table SRAMs, replay on hazards
   * - ``pbuf_alloc``
     - top
     - Free bitmap, page-table clear and updates, free queue, shootdown, quarantine
   * - ``pbuf_bank_arb`` (8)
     - top
     - Round-robin arbiter of one bank over the four ports, registered grant
   * - ``pbuf_bank`` (8)
     - top, ``pbuf_sw``
     - Crossbar leg (4 to 1 mux), bank input and output registers, SRAM wrapper
   * - ``pbuf_sw``
     - partition
     - Banks 4 to 7 and the upper half of the return mux
   * - ``pbuf_clamp``
     - top
     - Always-on AND clamps on the outputs of ``pbuf_sw``
   * - ``pbuf_power_seq``
     - top
     - Power handshake, domain clock enable, domain reset and clamp enable
   * - ``pbuf_apb``, ``pbuf_regs``
     - top
     - APB4 slave on ``pclk``, register file and counters on ``clk``
   * - ``pbuf_sync``, ``pbuf_reset_sync``, ``pbuf_clock_gate``
     - both
     - Wrappers for the synchronizer, the reset synchronizer and the clock gate

The request queues are sized by ``QUEUE_DEPTH`` in ``pbuf_pkg``, which may be set from 2 to 6. It was
planned at 3, and the first synthesis of the full RTL set it to 6, the value that brings the total cell
count nearest to 50,000 (see Cells and area). The free queue has ``FREE_SLOTS``
entries (4).

Request pipeline
----------------

Each request passes the stages below. Edges are counted from the edge that accepts the request.

.. list-table::
   :header-rows: 1
   :widths: 8 8 18 66

   * - Edge
     - Stage
     - Placed in
     - Work
   * - 0
     - A
     - port band
     - Request written into the port's queue
   * - 1
     - T
     - port band
     - Queue head looked up in the translation cache, bank and bank address registered
   * - 2
     - G
     - arbiter row
     - Bank arbitration, grant registered, request copied into the port's issue register
   * - 3
     - X
     - bank channel
     - Registered grant selects the issue register through the crossbar leg into the bank input register
   * - 4
     - M
     - bank
     - SRAM takes address, write enable and data
   * - 5
     - R
     - bank channel
     - Read data registered at the bank output
   * - 6
     - D
     - port band
     - Return mux, and the clamps for banks 4 to 7, into the port's response register

A read that hits in the cache and meets no conflict is answered 6 cycles after acceptance, one cycle inside
the limit of 7 (FIGURE ``read_latency_cycles``). The grant goes back to the port only to release its T register, and the crossbar select
is the registered grant. Neither of the two critical paths (the one-cycle lookup and the grant) therefore
passes the 128-bit mux. A port that loses arbitration holds its T register, and a round-robin arbiter
over four ports lets it lose at most 3 times in a row.

Requests that need no bank access (a free, a reserved opcode, a read of an unmapped page, a write that
finds no free page, and an upper access while the switched domain is not usable) leave T without a grant
and pass G to R as empty slots. Their responses therefore stay in request order.

On a miss the T stage holds the request and sends a walk. A valid entry refills the cache, and T looks up
again. Without contention the fill reaches the port 2 cycles after the miss is found, and the translated
access leaves T 3 cycles after the miss, so a read or first write that misses is answered 9 cycles after
acceptance, 3 more than a hit. A first write costs no more than a miss, because the
allocator maps a page in the cycle in which the walk reads the invalid entry, as described below.

Two registers have copies so that the lookup meets 1.2 GHz. Each port's one-hot queue head pointer has a
copy that selects only the head entry's context and virtual page, the tag of the lookup and of the
pending-free compare, while the original selects the other fields. The allocator's update stage keeps one
copy of the shootdown flag and page for each port, and each port compares its own copy with its cache and
its T register. Every copy loads its original's next value under the same clock, gate and reset, so it
holds the original's value in every cycle in which it is read. No stage moves.

A free is posted. The port hands it to the allocator's free queue, answers it with status 0 in its normal
slot and goes on. A full free queue holds the port at T. The free queue takes one free a cycle, round
robin over the ports, so a free also waits at T one cycle for each free of another port taken before it.

Throughput
~~~~~~~~~~

The throughput figure and the activity for power come from random-page streaming on all four ports with
every bank powered. Each port takes a fresh random virtual page of its own context, writes its 16 lines
(the first write maps the page), reads the 16 lines back and frees the page, for at least 10,000 cycles.
The read-back hits the entry that the first write installed. A port thus moves 32 lines per page and
spends one miss of about 5 cycles and one cycle on the free, which gives 32/38 = 0.84 lines a cycle, and
about 3.4 for four ports before bank conflicts. The requirement is 2.5 (FIGURE ``lines_per_cycle``).

A second run streams writes only (write 16 lines, then free), which gives 16/22 = 0.73 lines a cycle per
port and about 2.9 in all. It must also reach 2.5 (FIGURE ``write_lines_per_cycle``). Two ports on the
same half and the same line phase conflict once and then fall out of step, so conflicts cost little in
either run.

Translation, walk and allocation
--------------------------------

The walks read the page table, and the allocator writes it later. The hazards between them are the main
risk of the design, so the rules below were model-checked before ``pbuf_walk`` and ``pbuf_alloc`` were
written. The models, their sizes and the cases that they found are described in Protocol model.

Rule 0, clear after reset
   The SRAMs have no reset. After ``rst_n`` is released, ``pbuf_alloc`` writes zero to all 256 words of both
   copies, one word a cycle. All ``req_ready`` outputs stay low until the clear has ended, and a reset during the
   clear starts it again.

Rule 1, one update stage
   Allocation and free pass through one update stage in ``pbuf_alloc``. A walk that read a word that an
   update in flight will write is replayed. The second of two first writes to one page therefore finds the
   mapping of the first, and no page is mapped twice.

Rule 2, serialized updates
   Two updates to one word are serialized, and the second reads the word that the first wrote, forwarded
   from the update stage. No update is lost.

Rule 3, free and shootdown
   A free writes the entry invalid in both copies. In the same cycle it invalidates the cache entries of
   the four ports that holds the physical page, and it cancels a translation of that page that a port holds
   in its T register, so that the request walks again. A walk that read the entry before that cycle does
   not refill.

Rule 4, quarantine
   A freed page returns to the bitmap only after every access translated before the shootdown has passed
   the M stage of its bank. Because a translation still held in T is cancelled (rule 3), such an access
   has left T by the shootdown edge and reaches M at most 2 edges later. The quarantine is at least 8
   cycles, so it would still hold if an access left T 4 cycles after the shootdown (3 lost arbitrations
   and the grant) and took 3 edges to M.

Rule 5, allocation
   Allocation alternates between the halves when both are enabled. After a core reset the first allocation
   prefers the lower half, and each allocation then prefers the half other than that of the page allocated
   before it. It takes the lowest free page of the chosen half, or of the other half when the chosen one
   has none. The upper half is enabled only while the switched domain is usable. The allocator keeps one
   free page of each half picked in advance, and it maps that page in the cycle in which the walk reads the
   invalid entry. The requester is refilled from the update with status 0 and is not replayed.

Two decisions complete these rules.

- From the cycle after a free is posted until the cycle after its shootdown, a request of any port and any
  opcode to the same context and virtual page waits at T. Without this wait, a port that learnt of the
  free from its response could write the page through a stale cache entry, get status 0, and then lose the
  page to the free.
- Before it answers status 2, a first write waits, without holding the update stage, until every free
  posted before it has been applied and has left quarantine, and then tries again. While the only free
  pages are in quarantine it also waits. Status 2 is given only when no enabled half has a free page.

Switched domain
---------------

Banks 4 to 7, their registers, their crossbar legs and the upper half of the return mux form the hardened
partition ``pbuf_sw`` (instance ``u_sw``). It is placed as one block over the VDD_SW region along the east
edge and holds only VDD_SW and VSS. What controls the domain stays in the always-on top: the arbiters of
banks 4 to 7, the power sequencer, the domain clock gate and the clamps. VDD and VDD_SW have the same
voltage, so no level shifters are used.

Every output of ``pbuf_sw``, the scan outputs included, passes an AND clamp (``pbuf_clamp``) in the
always-on domain next to the partition's pins. Each clamp instance holds its enable in a register beside
its gates, so the enable reaches the gates from a short local net.

The power sequencer runs on ``clk``. Its states, the outputs in each state and the software sequence are
given in the jessamine-pbuf interface document (section Power handshake). The design follows four rules.

- The handshake is four-phase. The request rises only while ack is low and falls only while ack is high,
  and the sequencer waits for ack to follow before it moves on. The request falls only from ISOLATED,
  apart from an ack that falls while the request is high (a fault) in RESET, ON, DRAIN or ISOLATED. The
  sequencer then goes to DOWN, and the request falls, with ack low, at the edge at which it sees ack low.
- The domain is usable only in ON, which is reached only through the power-up sequence (ack high, then 8
  cycles of domain reset with the clock running) or from ISOLATED with the rail still on. Upper allocation
  and new upper accesses need ON.
- The clamps are open in ON and DRAIN, because the read data of upper accesses still in flight returns
  through them. They close on entering ISOLATED, once no upper access has been in flight for 2 consecutive
  cycles, and on an ack seen low outside OFF, UP and DOWN.
- In ISOLATED a cleared POWER has priority over a cleared ISOLATE. A write that sets POWER and clears
  ISOLATE while the rail is going down therefore cannot reopen the domain before a full power-up.

A core reset drops ``sw_pwr_req`` at once, closes the clamps and stops the domain clock. After the reset
the sequencer starts in DOWN and waits for ack low, and since CTRL resets to POWER set and ISOLATE clear,
it then powers the domain up and opens it by itself. A core reset thus power-cycles VDD_SW, and the upper
banks lose their contents. This and an ack fault (ack falling while the request is high in RESET, ON, DRAIN
or ISOLATED) are the two cases in which the request can fall while ack is low, and the power controller
must complete the drop before it answers a new request.

In test mode ``sw_pwr_req`` is forced high after its flip-flop, the domain clock gate is forced on through
its test pin, and the clamp enable follows ``sw_pwr_ack`` in place of its register. Scan shift starts with
VDD_SW on, so shifted state can neither drop the rail nor stop the domain clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Clock
     - Period
     - Modes
   * - ``clk``
     - 0.8333 ns (1.2 GHz)
     - func, func_swoff
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - func, func_swoff
   * - ``clk`` and ``pclk``
     - 10 ns each, as the scan shift clocks
     - scan_shift

The three modes are func (VDD_SW on), func_swoff (clamps held closed and the domain clock stopped) and
scan_shift (``test_mode`` and ``scan_en`` high). The clock uncertainty is 30 ps for setup (300 ps on
``pclk``) and 10 ps for hold. Hold is also met at the fast corner.

The APB registers cross between the clocks through a four-phase handshake. The request and the
acknowledge pass two-stage synchronizers, and the address, data and answer are held steady in registers
without reset while the handshake runs. A reset on one side can therefore not look like a new request.

Flip-flops in the logic use a synchronous reset, because ASAP7 has no scan flip-flop with an asynchronous
reset. Each of ``rst_n`` and ``presetn`` enters through a reset synchronizer (``pbuf_reset_sync``) of two
flip-flops with asynchronous clear (DFFASRHQNx1) followed by two ordinary flip-flops. The ordinary stages
make the assertion synchronous as well, so that a reset cannot reach some flip-flops of a held transfer
before an edge and others after it. The reset reaches the logic 2 edges after the pin falls and releases
it 4 edges after the pin rises. The registers behind ``req_ready`` and ``pready`` clear only at the third
edge, the one that also clears the queue or the handshake, so both outputs are gated with the synchronized
reset and are low from the second edge. The synchronizer flip-flops are left out of the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 50

   * - Reset
     - Domain
     - Minimum length
     - Derivation
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - 2 edges through the synchronizer and one edge in reset clear the registers of the domain. The 5
       remaining cycles are margin.
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles
     - 2 edges through the synchronizer and one edge in reset, with one cycle of margin. The APB side need
       not wait for the ``clk`` side, because after the release it waits for the acknowledge to fall. The
       ``clk`` side clears the handshake's acknowledge 3 ``clk`` edges after ``presetn`` falls, which 4
       ``pclk`` cycles cover as long as ``clk`` runs.
   * - domain reset
     - ``clk`` in ``pbuf_sw``
     - 8 ``clk`` cycles
     - Made by the power sequencer in RESET with the domain clock running. It covers the start of the
       clock gate and the three register stages of a bank (X, M and R).

A reset of one domain alone has these effects.

``rst_n`` alone
   The ports stop accepting and drop the requests that they hold, and their responses are not given. The
   translation caches, queues, free queue, quarantine and arbiters are cleared, the page table is cleared
   (rule 0) and all pages are free again. The counters are zeroed and CTRL returns to POWER set and
   ISOLATE clear. The power sequencer restarts in DOWN, so VDD_SW is power-cycled. The lower banks keep
   their contents, but no mapping to them remains. The APB side is not reset. An APB access in progress ends exactly once: if the
   register file served it before the reset, its answer stands, and otherwise it is served after the reset.
   The interface document gives the rule and the bound on ``pready`` (section A reset during a transfer
   between clocks).

``presetn`` alone
   Only the APB slave is reset. An access on the APB side is abandoned. An access that the ``clk`` side
   has already served has taken effect, and one that it has not yet served is ignored, because the
   register file follows the APB reset through a synchronizer of its own and serves no request until the
   APB side has left reset. This also holds at power-on, when ``rst_n`` may end before ``presetn`` has
   reached the APB flip-flops. Engine traffic, the registers and the switched domain are not affected.

Domain reset
   It is asserted only by the power sequencer, in OFF, UP, RESET and DOWN, and clears the registers of
   ``pbuf_sw``. The bank contents are not reset.

Floorplan and clocking
----------------------

The die is 250.0 x 156.25 um. The core runs from (2.592, 2.16) to (245.592, 151.74) um, 4,500 sites by 554
rows (243.0 x 149.58 um). Release 1.4's die of 253.44 x 158.4 um held only 50.6% once the power recovery and
the speed grade had taken cells out of it, so release 1.5 re-sized it to 53% (see Sizes and margins). The
core is cut into three horizontal bands.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Band
     - Height
     - Contents
   * - port band
     - 33.5 um
     - The logic of each port under its own pins, about 2,900 um2 of cells, which fills about a third of
       the band
   * - arbiter row
     - 30 um
     - The eight arbiters at the centre, the issue and lower return buses of ports 2 and 3, the clamps over
       ``u_sw``, and at the west end the APB slave, register file and power sequencer
   * - bank row
     - 86 um
     - The data banks flush with the south core edge, the page-table SRAMs, and ``u_sw`` in the south-east
       corner from (142.992, 2.16) to (245.592, 98.28) um. ``u_sw`` is 102.6 x 96.12 um, 10 um taller than
       the bank row, because its two channels are joined by a strip above its banks (design review row
       R3.1). The arbiter row above ``u_sw`` is therefore about 20 um on the east side

::

   north   eng0            eng1             eng2             eng3
   +--------------------------------------------------------------+
   | port 0        | port 1        | port 2        | port 3       |  port band
   |--------------------------------------------------------------|
   | APB, regs, | arbiters 0-7, buses of ports 2 and 3 |  clamps  |  arbiter row
   | power seq  |                                      |----------|
   |+-+    +-+ +-+    +-+  +--+ +--+             clamps |  VDD_SW  |
   ||0|    |1| |2|    |3|  |PT| |PT|     buses of  ----| +-+ +-+  |
   ||M| ch |R| |M| ch |R|  |A | |B |     ports 0, 1    | |4| |5|..|  bank row
   |+-+    +-+ +-+    +-+  +--+ +--+     on M6 over    | +-+ +-+  |
   +-clk---------------------------------the macros----+----------+

The data banks stand unrotated, so that their rows get taps, in mirrored pairs (MY and R0) whose pins face a
shared channel of about 12 um. Each channel holds the registers and crossbar legs of its two banks, and the
lower half of each port's return mux sits in the bank row, so one 128-bit return bus per port leaves it.
The two page-table SRAMs form a mirrored pair between bank 3 and ``u_sw``, with the walk pipeline and the
allocator in a 16.25 um channel between them. Across the bank row, the lower banks and their channels take
91 um (4 x 16.72 + 2 x 12.04), the page tables and walk channel 33 um, and ``u_sw`` 102.6 um, 227 of the
243 um. The remaining 16.46 um between the second page table and ``u_sw`` keeps taps in its rows.

``u_sw`` stands a whole number of 1.728 um steps, the common pitch of the site, M5 and M7, from the core's
south-west corner, so that its pins lie on the top's tracks. Against release 1.4 the core is 96 sites
narrower, taken from the walk channel and the gap to ``u_sw``, which moved 5.184 um west, and 14 rows lower,
taken from the port band, whose north-west and north-east corners were empty.

The engine pins are on the north edge in port order, with ``eng0`` at the west end. The APB, power
handshake and reset pins are on the west edge beside the arbiter row.

Bus routes
~~~~~~~~~~

Each issue bus has 137 wires (data, bank address and write enable) and each return bus 128, so the four
ports need 1,060 wires between the port band and the banks. Across the 30 um arbiter row, M4 (48 nm
pitch) and M6 (64 nm pitch) give 625 and 468 tracks, 1,093 in all, or about 870 at 80% use. One cut can
therefore not carry all the buses. The issue
and upper return buses of ports 0 and 1 run on M6 over banks 0 to 3 and the page tables, which block only
M1 to M4, to the west edge of ``u_sw``. Those of ports 2 and 3 use the arbiter row, 530 wires against
about 870 tracks. ``u_sw`` has the pins of ports 0 and 1 on its west edge and those of ports 2 and 3 on its
north edge, and clamps stand beside both edges.

Clock
~~~~~

The clock pin is on the south edge at the west corner, where the clock arrives from the chip spine. The
latest branch of the clock is the one into ``u_sw``, because the partition's own tree follows the domain
clock gate, and the whole tree is balanced to it. That branch therefore takes the shortest way: the clock
and reset pins of ``u_sw`` stand in the middle of its west edge, between the pins of ports 0 and 1 and
facing the clock pin, and the domain clock gate (an ICGx4 in SLVT, sized up from the gate that the RTL
names) stands beside them. The tree builder builds the rest of the tree from the clock pin with a skew
bound and balances the top's flip-flops to the insertion delay that the timing view of ``u_sw`` states.
Clock nets are routed on M4 to M7, and before routing their parasitics are estimated on M5.

Register groups that load under one enable are clocked through clock gates (``pbuf_clock_gate``, the
kit's integrated clock gate, whose latch holds the enable while the clock is high). Each gate's enable is
the whole load condition of its group, including the group's reset where it has one, and its test enable
is ``scan_en``, so that every flip-flop is clocked in every shift cycle. The groups are listed below. The
tree builder takes each gate's clock pin as a sink and builds a tree below its gated clock, and bounds the
skew over all flip-flops, gated or not.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Unit
     - Group
     - Enable
     - Gates
   * - ``pbuf_port``
     - Each queue slot (144 flip-flops)
     - A push into the slot
     - 6 a port
   * - ``pbuf_tcache``
     - Tag and physical page of each entry (17)
     - A fill of the entry
     - 16 a cache
   * - ``pbuf_bank``, both levels
     - Holding registers (137) and output register (128)
     - A grant, and a read in the cycle before
     - 2 a bank
   * - ``pbuf_regs``
     - Each event counter (32)
     - Reset, a write to it or its pulse
     - 9
   * - ``pbuf_alloc``
     - Free bitmap (128) and update fields (49)
     - Reset, an allocation or a quarantine exit, and an update
     - 2
   * - ``pbuf_walk``
     - Saved walk requests (44) and fill results (36)
     - A walk grant, and a lane's fill
     - 2
   * - ``pbuf_bank``, both levels, and ``pbuf_walk``
     - SRAM clock of every data bank and both page-table copies
     - The macro's ``ce_in``
     - 10

The translation caches' valid bits, the single-bit marks of the walk and the allocator, and registers that
load in every cycle stay on the free clock. Since release 1.6 the four SRAMs of ``u_sw`` are gated as well.
Their timing views charge each clock edge whether the macro is enabled or not, so a free macro clock cost
3.23 mW per macro at TT, and ``ce_in`` is high in only 20 to 34% of cycles.

The SRAM clock pins are taken off the tree while it is built and hung back on, so that the SRAMs are clocked
ahead of the flip-flops, which meets their 50 ps hold with few delay cells. At the top each is hung from the
net three levels above the leaf buffers through its clock gate, sized up to an ICGx4 in SLVT. In ``u_sw`` the
tree has three levels only, so each gate's clock pin is on the net of the clock port, ahead of the root
buffer, and the gate stands beside the macro's clock pin. That net also carries the wire to the four macros,
and hung on the root buffer's net that wire made the root buffer the partition's worst point of supply drop.

The plan's pre-placed trunk on M6 and M7, with the tree builder below a tap for each region, was built
and not kept. The builder does not balance the trees below separate taps against each other, which left
173 ps of skew at the clock tree stage, while the tree from the clock pin met the skew bound with less
insertion delay once the branch into ``u_sw`` was short. The run record Timing closure of the final layouts
gives both.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and M6 straps, M7
straps, and M8 and M9 straps as a dense mesh under the bumps. ``u_sw`` has its own grid up to M8 with its
supply pins there, and the top joins it from M9.

Bump sites lie on a 50 um grid centred on the die, 5 columns by 3 rows, at x = 25 to 225 um and y = 28.125
to 128.125 um. Power and ground alternate as a checkerboard, and the power sites over ``u_sw`` carry VDD_SW in
place of VDD. This gives 5 VDD, 2 VDD_SW and 8 VSS bumps. Each bump is a 16 um pad on M9, and each of the
three M9 straps of its rail (four under one VDD_SW pad) is a feed point in the IR analysis.

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

The cell estimate is about 44,000 for the top and 6,000 for ``pbuf_sw``, 50,000 in all. The first
synthesis decides, and ``QUEUE_DEPTH`` then trims the total. The first synthesis of the full RTL gave
27,690 cells at the top and 5,553 in ``pbuf_sw`` at depth 3, 33,243 in all. Each entry of depth adds about
2,150 cells, so the largest allowed depth, 6, gives about 39,900 and comes nearest to 50,000. The total
stays about 10,000 cells under the estimate, because the plan counted more gates per flip-flop than
synthesis needed. No logic is added to reach the estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Value
     - Derivation
   * - Standard-cell area
     - about 7,600 um2
     - 9,000 scan flip-flops at 0.36 um2 and 36,000 gates at 0.085 um2 make 6,300 um2, plus 20% for the
       clock tree and repair
   * - Macro area
     - 11,938 um2
     - 8 x 1,404.5 + 2 x 351.1
   * - Core
     - about 37,000 um2
     - (7,600 + 11,938) / 0.53 planned. Built as 243.0 x 149.58 um (36,348 um2), sized from the measured
       flat area of release 1.4's final layouts with the spare cells' ties shared
   * - Die
     - 250.0 x 156.25 um
     - Core plus a margin of 2.2 to 4.5 um on each side, 250 um wide so that the bumps of abutting slices
       keep their 50 um pitch, 1.600 to 1
   * - Utilization
     - 53%
     - Cells, taps and macros of both levels over the top's core, measured flat. Release 1.5 holds 53.0%
       (19,274 of 36,348 um2)

The utilization target is measured by a script of the project on the placed and final layouts, and the
final figure must lie within 1 point of 53%. The sign-off figure at the top counts the whole outline of
``u_sw`` as a macro and reads higher, and it is not the target. The die was sized from the first full pass
at RTL freeze and sized again for release 1.5. ``u_sw`` keeps its outline, because its banks and channels
fix its width and height, and flat utilization counts its cells, not its outline.

IR drop
~~~~~~~

The limit is 3% static drop per rail at 1.25 times full streaming power. Static drop scales with current,
so this is 2.4% at streaming power, the power at which the analysis is run. The drops of the two levels
add on VDD_SW and VSS, so the 2.4% is split into 2.0% for the top and 0.4% for ``pbuf_sw``. VDD has no
lower level, and it is held to the top's share as well. Macro power is taken as 3 mW for each data bank and
1 mW for each page-table macro.

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Item
     - Budget
     - Derivation
   * - Insertion delay
     - 350 ps
     - About 110 ps from the pin to the clock pin of ``u_sw`` and 130 ps inside it, 240 ps with 110 ps of
       margin. The top's flip-flops are balanced to it, and the latest of them come at about 285 ps.
   * - Skew
     - 80 ps
     - Over every flip-flop of both levels. The SRAM clock pins are scheduled about 50 ps early on purpose
       to meet their 50 ps hold, and they are reported apart.

Both budgets let the slice balance with its neighbours on the chip spine.

Boundary of u_sw
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Pins of ``u_sw``
     - Outside
     - Inside
     - Path
   * - Issue, grant, reset and scan inputs
     - 550 ps
     - 420 ps
     - Port's issue register across the die to the pin, then the crossbar leg into the bank input register
   * - Return data and scan outputs
     - 600 ps
     - 370 ps
     - Bank output register through the upper return mux to the pin, then the clamps and the port's return
       mux into the response register

The inside figure is the 1,000 ps cycle less the outside budget and the 30 ps setup uncertainty. The
outside budgets are the larger because the issue buses cross the die and the return data also passes the
clamps.

Grant bit ``bank_grant_q[4 * (b - 4) + k]`` high in one cycle makes bank ``b`` take port ``k``'s issue
fields at the next edge, and the SRAM is enabled only in the cycle after a grant. Three edges after the
grant, ``p<k>_return_data`` shows the bank's output register. That register is loaded only in the cycle
after a read, so for a write grant it still holds the bank's last read line. A port that no bank owns in
that cycle returns zero. In a cycle without an access the SRAM's ``ce_in`` is low, its other input pins
keep the last access's values, its clock stops and the output register holds its line. The bench of
``pbuf_sw`` alone checks all of this in every cycle: the pins at every rising edge of the macro's clock,
exactly one edge for each access and none in other cycles, and the return data.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. External delays are given as the time that the
outside takes, and the inside figure is what remains of the cycle after the setup uncertainty. The constraints
refer the budgets to the register clocked nearest the mean. Sign-off picks it when it reads the constraints,
and the layout stages pick it again for each corner once the wires are estimated or extracted, so that the
flow times the ports as sign-off does. The engine ports keep 45% of the period for inputs and 50% for outputs,
and the power handshake 40%, as they did at 1.0 GHz (450, 500 and 400 ps).

.. list-table::
   :header-rows: 1
   :widths: 32 16 16 36

   * - Ports
     - Outside
     - Inside
     - Path inside
   * - Engine requests in
     - 375 ps
     - 428 ps
     - Pin to the queue registers
   * - Engine outputs
     - 417 ps
     - 386 ps
     - Ready and response registers to the pin
   * - ``sw_pwr_ack`` in
     - 334 ps
     - 469 ps
     - Pin to the power sequencer
   * - ``sw_pwr_req`` out
     - 334 ps
     - 469 ps
     - Request register to the pin
   * - APB in and out
     - 4 ns
     - 5.7 ns
     - Pin to the slave's registers and back, on ``pclk``

The minimum external delay of the ports is 0 for hold. The layout flow delays an input that misses hold at
the fast corner behind its port buffer, to 20 ps of slack on the placement estimate, and it stops when the
final layout, timed at the fast corner alone, has less than 5 ps of hold slack anywhere.

Other limits
~~~~~~~~~~~~

SLVT cells may be at most 35% of the instances. LVT and RVT are not limited.

RTL freeze
----------

The RTL was frozen at commit da3a4fb, after the first full pass had taken both levels to GDS and through the
whole sign-off. From then on a change to the RTL needs a reason from a report, a review or a failing test,
written in its commit, and is made as an ECO on the frozen database. Coverage runs in CI from the freeze on.
The locked limits cap the die area at the 1.0 GHz grade's outline and hold the aspect at 1.6 within 1%. The
project's sign-off configurations carry release 1.5's outline (250.0 x 156.25 um for the top, 102.6 x 96.12 um
for ``u_sw``) as a goal on the die area, and the floorplan check of the project holds it as well.

An ECO keeps ``rtl/`` and ``tb/`` as they were released, so that the build makes the released database
again, and carries its RTL and bench changes as patches under ``eco/`` that the build applies to a copy.
A metal-only ECO changes no cell, place or fill of the released layout, only wires and vias, and builds its
function from the spare cells, which the last layout stage places after the final timing repair (see the
integration notes, section Spare cells). It is signed off with a configuration of its own that includes the
locked limits and freezes the base layers against the released database. Its patched RTL with the new
function held off is proved equal to the released RTL.

HOLD at bit 2 of CTRL was added by ECO 2 in release 1.4. The field is set and cleared by software, reset by
the core reset, and stops the pulse registers of the nine event counters from taking events, so that all
counters stop at one edge. The rule for events near the edges at which it is set and cleared is given in the
interface document (section Registers). From release 1.5 HOLD is an ordinary register of ``pbuf_regs``
(``u_regs.hold_q``), reset by the synchronized core reset and on scan chain 2 of the ``clk`` domain like every
other functional flip-flop. Release 1.5 is a new base-layer release. It folds ECO 2 into ``rtl/`` and ``tb/``
and is laid out from the RTL, so no ECO takes part in its build. Its RTL is proved equal to release 1.4's
patched RTL at both levels and, with HOLD held clear, to release 1.3's (``make rtl-equiv``).

Release 1.4 builds from its own commit, cff1f07, with ``make signoff SIGNOFF_FLAGS=--release`` there. At that
commit the lock item now fails on the locked bench files that changed after it, ``tb/pbuf_ref.sv`` among
them. Releases 1.3 and earlier build from their own commits in the same way, with the same failure of the
lock item.
