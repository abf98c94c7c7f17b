jessamine-pbuf interface
========================

jessamine-pbuf is seen from outside through four engine ports, an APB4 slave, a power handshake with the
chip's power controller, and the test pins. The engine ports and the power handshake are synchronous to
``clk``. The APB slave runs on ``pclk``, which is asynchronous to ``clk``. The structure behind the pins
is described in the jessamine-pbuf specification.

Ports
-----

In the table, ``eng<k>_`` stands for the prefixes ``eng0_`` to ``eng3_`` of the four engine ports. Inputs
are sampled and outputs change on the rising edge of the clock named in the third column.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Port
     - Dir.
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz (release 1.2: 1.0 GHz)
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - APB reset, active low, asserted asynchronously
   * - ``eng<k>_req_valid``
     - in
     - 1
     - clk
     - Request valid
   * - ``eng<k>_req_ready``
     - out
     - 1
     - clk
     - Port can accept a request
   * - ``eng<k>_req_opcode``
     - in
     - 2
     - clk
     - Operation (see Opcodes and statuses)
   * - ``eng<k>_req_context``
     - in
     - 4
     - clk
     - Context of the virtual line
   * - ``eng<k>_req_offset``
     - in
     - 10
     - clk
     - Virtual line offset (bits 9:4 virtual page, bits 3:0 line in the page)
   * - ``eng<k>_req_wdata``
     - in
     - 128
     - clk
     - Write data
   * - ``eng<k>_rsp_valid``
     - out
     - 1
     - clk
     - Response valid, high for one cycle per response
   * - ``eng<k>_rsp_status``
     - out
     - 2
     - clk
     - Response status
   * - ``eng<k>_rsp_rdata``
     - out
     - 128
     - clk
     - Read data
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - APB4 control
   * - ``paddr``
     - in
     - 12
     - pclk
     - Byte address (bits 1:0 are ignored)
   * - ``pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``pstrb``
     - in
     - 4
     - pclk
     - Byte strobes
   * - ``pprot``
     - in
     - 3
     - pclk
     - Ignored
   * - ``prdata``
     - out
     - 32
     - pclk
     - Read data
   * - ``pready``
     - out
     - 1
     - pclk
     - Transfer done
   * - ``pslverr``
     - out
     - 1
     - pclk
     - Transfer error
   * - ``sw_pwr_req``
     - out
     - 1
     - clk
     - Request for the VDD_SW rail
   * - ``sw_pwr_ack``
     - in
     - 1
     - clk
     - VDD_SW is up and stable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, held high for the whole of a scan test
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``
     - in
     - 12
     - clk, pclk
     - Scan chain inputs (chain 9 on ``pclk``, the others on ``clk``)
   * - ``scan_out``
     - out
     - 12
     - clk, pclk
     - Scan chain outputs

``sw_pwr_req`` and ``sw_pwr_ack`` pass no synchronizer. The power controller must drive ``sw_pwr_ack``
from ``clk``. The supply pins and the scan chains are described in the integration notes.

Engine ports
------------

Requests
~~~~~~~~

A request is transferred at a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both
high. ``req_ready`` comes from a register and does not depend on ``req_valid`` in the same cycle, so an
engine can change or withdraw a request that has not yet been transferred. Each port accepts at most one
request per cycle.

``req_ready`` is low while the core reset or the page-table clear that follows it is in progress, and while
the port's request queue has no free entry. The queue holds 6 requests (``QUEUE_DEPTH`` in the parameter
package). The T stage is a register of its own, so a port whose request at T is held accepts
``QUEUE_DEPTH`` more before ``req_ready`` falls, ``QUEUE_DEPTH`` + 1 in all (7 at depth 6).

The virtual line is named by ``req_context`` and ``req_offset``. The virtual page is ``req_offset[9:4]``
(64 pages of 256 bytes per context) and the line within it is ``req_offset[3:0]`` (16 lines of 16 bytes).

Opcodes and statuses
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Opcode
     - Operation
   * - 0
     - Read the line.
   * - 1
     - Write the line. The first write to an unmapped virtual page maps it to a free physical page.
   * - 2
     - Free the virtual page (context and ``req_offset[9:4]``). The line bits are ignored.
   * - 3
     - Reserved. Answered with status 1 and no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0
     - Done. A free always gets status 0, whether or not the page was mapped.
   * - 1
     - Read of a page that is not mapped, or reserved opcode.
   * - 2
     - Write to an unmapped page that found no free page. The write has no effect.
   * - 3
     - Read or write of a page mapped to physical pages 64 to 127 while the switched domain is not usable
       (``STATUS.STATE`` is not ON). The access has no effect.

A write with status 0 has been stored, and a read with status 0 returns the line. A read of a line that has
not been written since its page was mapped returns undefined data with status 0. A free takes effect in
the page table after its response, as described in A free and an access on another port.

Responses
~~~~~~~~~

Every accepted request gets one response on its own port, and the responses of a port come in request
order. A response is one cycle of ``rsp_valid`` high together with ``rsp_status`` and ``rsp_rdata``. There
is no backpressure on responses, so the engine must take each response in the cycle in which it appears.

``rsp_rdata`` carries the line for a read with status 0 and is zero otherwise, including
responses to writes and frees and responses with a nonzero status. ``rsp_status`` is defined only while
``rsp_valid`` is high.

A read that hits in the port's translation cache and meets no other port at its bank is answered with
fixed latency. If it is accepted at edge 0, the response register is loaded at edge 6, and ``rsp_valid``
is high in the cycle after edge 6. A write that hits, a status-3 answer after a hit, a reserved opcode and a
free take the same time, unless the free finds the free queue full. The free queue takes one free a
cycle, round robin over the ports, so a free also waits one cycle for each free of another port taken
before it. A request that loses arbitration for its bank waits one cycle for each loss, and at most 3
cycles, because the bank arbiters are round robin. Without contention a read or first write that misses
in the translation cache is answered 9 cycles after acceptance, 3 more than a hit. No upper bound is given
for a miss, because a miss can wait for pending frees and for other walks.

Translation cache
~~~~~~~~~~~~~~~~~

Each port caches 16 translations. A walk that maps its page fills the entry named by the port's
replacement pointer, and the pointer then moves to the next entry, from entry 15 back to entry 0. The
pointer is 0 after reset, and a shootdown clears entries without moving it. A port that fills 17 different
pages without a shootdown therefore replaces the first of them, and every miss can be counted in the
port's MISS register.

Registers
---------

The registers are 32 bits wide and addressed by words. ``paddr[1:0]`` and ``pprot`` are ignored. The
registers sit in the ``clk`` domain, and they are reset by ``rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x50425546
     - Constant
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - Power control fields, below
   * - 0x008
     - STATUS
     - RO
     -
     - Power and clear status, below
   * - 0x00C
     - FREE
     - RO
     - 0x00004040
     - Free page counts, below
   * - 0x010 to 0x01C
     - ACCEPT0 to ACCEPT3
     - RW
     - 0
     - Requests accepted on port 0 to 3
   * - 0x020 to 0x02C
     - MISS0 to MISS3
     - RW
     - 0
     - Page walks sent by port 0 to 3
   * - 0x030
     - NOFREE
     - RW
     - 0
     - Responses with status 2, all ports together

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 16 10 64

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - POWER
     - 1
     - Keep VDD_SW powered. Clearing it powers the domain down after isolation.
   * - 1
     - ISOLATE
     - 0
     - Take the switched domain out of use. Upper allocation and new upper accesses stop.
   * - 2
     - HOLD
     - 0
     - Stop the nine event counters. Events that occur while it is set are lost.
   * - 31:3
     -
     - 0
     - Read as zero

A write to CTRL takes effect only when ``pstrb[0]`` is high, and then it loads all three fields. Because
they share byte 0, a write that is meant to change HOLD alone must carry the current POWER and ISOLATE.
Read CTRL first and write the value back with bit 2 changed. A write of 0x4 from ON, for example, also
clears POWER and starts a power-down in the order that the power sequencer gives it.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Function
   * - 2:0
     - STATE
     - State of the power sequencer, in the table of Power handshake
   * - 3
     -
     - Zero
   * - 4
     - CLEARING
     - The page-table clear after the core reset is in progress
   * - 5
     - SW_PWR_REQ
     - Level of the ``sw_pwr_req`` pin
   * - 6
     - SW_PWR_ACK
     - Level of the ``sw_pwr_ack`` pin
   * - 31:7
     -
     - Zero

.. list-table:: FREE
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Function
   * - 6:0
     - LOWER
     - Free physical pages among 0 to 63
   * - 7
     -
     - Zero
   * - 14:8
     - UPPER
     - Free physical pages among 64 to 127
   * - 31:15
     -
     - Zero

FREE counts the pages that are free in the allocator's bitmap. A page that the allocator has picked in
advance for the next first write is still free and is counted. A freed page in quarantine is not counted
until it returns to the bitmap.

The counters are 32 bits wide and wrap. A counter is incremented at the second rising edge of ``clk``
after its event, which is the edge that accepts a request for ACCEPT, the edge at which a walk is handed to
the walk pipeline for MISS, and the allocator's status-2 decision for NOFREE. The two walk lanes can both
decide status 2 at one edge, and NOFREE then counts both. MISS also counts a walk that
is sent again after a shootdown cancelled the port's translation. A walk that the walk pipeline replays
(rule 1 of the specification), or retries after it has waited for a free page, is not counted again. A
write loads a counter, byte by byte
as ``pstrb`` selects. If a write and an increment of the same counter fall on the same edge, the write wins
and that event is not counted.

While CTRL.HOLD is set, no counter counts an event, and the events of that time are lost. Writes still load
the counters and reads return them. An event is counted exactly when HOLD is clear as it stands after the
event's edge:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event edge
     - Counted
   * - Before edge W, at which the CTRL write that sets HOLD takes effect
     - Yes, at the second edge after the event as before, so the last increments fall at W+1
   * - From W up to the edge before C, at which the write that clears HOLD takes effect
     - No
   * - From C on
     - Yes, the first increment at C+2

Because a CTRL write takes effect before its ``pready``, no event changes a counter after the ``pready`` of
a write that sets HOLD, and the nine counters read one after another while HOLD stays set all give their
values at one edge. The next APB access is served only after the CTRL write's handshake has ended, several
``pclk`` cycles later, so a counter write cannot meet one of the last increments at W+1. HOLD does not stop
requests, walks or allocations, and it does not change when an event is counted once counting resumes. HOLD
is cleared by ``rst_n`` alone. ``presetn``, the power sequencer and a power cycle of VDD_SW leave it as it
is, and an access served in the first cycle after the core reset's release reads it clear. A CTRL write that
sets HOLD and waits through a core reset (section A reset during a transfer between clocks) sets it after the
release, so the counters, which the reset cleared, stay at zero until HOLD is cleared or they are written.
HOLD was added in release 1.4, and from release 1.5 it is an ordinary register of the register file with the
same behaviour.

APB slave
---------

The slave follows the APB4 protocol with wait states. Each access is passed to the ``clk`` domain through
a four-phase handshake and held there until the answer returns, so ``pready`` stays low until the access
has been completed in the register file. With ``clk`` at 1.0 GHz (release 1.2) and ``pclk`` at 100 MHz an access takes
6 ``pclk`` cycles from its setup phase to the cycle in which ``pready`` is high (1 setup cycle and 5 access
cycles, so 4 wait states). The slave needs one idle ``pclk`` cycle after each access to end the
handshake. An access whose setup phase directly follows the cycle of the previous ``pready`` therefore takes
7 cycles. At 1.2 GHz the core side of the handshake is shorter in time, so an access takes at most as
many ``pclk`` cycles. The count at 1.2 GHz was not measured; the bench's APB runs pass at that ratio.

The answer follows these rules.

- ``prdata`` is the register value for a read of a defined offset and zero for writes.
- ``pslverr`` is high for a read or a write of an offset that is not in the register table. Such a read
  returns zero and such a write has no effect.
- A write to ID, STATUS or FREE is ignored and answered with ``pslverr`` low.
- The slave samples ``paddr``, ``pwrite``, ``pwdata`` and ``pstrb`` in the first cycle of the access
  phase and holds them until the access ends. Their values in later wait-state cycles are ignored.
- A read returns the register value in the ``clk`` cycle in which the access is served, and a write takes
  effect at the end of that cycle. ``pready`` follows later, so the access has taken effect before the
  master sees ``pready``.

Power handshake
---------------

Banks 4 to 7 (physical pages 64 to 127) are powered from VDD_SW, which the power controller switches on
request. ``sw_pwr_req`` and ``sw_pwr_ack`` form a four-phase handshake. ``sw_pwr_req`` rises only while
``sw_pwr_ack`` is low and falls only while it is high, apart from two cases. A core reset drops it at once,
and an ack that falls while the request is high (a fault) in RESET, ON, DRAIN or ISOLATED drops it at the
edge at which the sequencer sees ack low.
The obligations of the controller are given in the integration notes.

Since release 1.6 each SRAM of banks 4 to 7 is clocked only in cycles in which its bank serves an access, as
the SRAMs of banks 0 to 3 are, so the current drawn from VDD_SW follows the traffic to the upper pages.
Nothing that can be seen at the ports or in the registers changed.

The power sequencer reads CTRL and ``sw_pwr_ack`` at each rising edge of ``clk``. Its state is shown in
``STATUS.STATE``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - STATE
     - Name
     - Behaviour and exit
   * - 0
     - OFF
     - Request low, ack low. Goes to UP when POWER is set and ack is low.
   * - 1
     - UP
     - Request high. Waits for ack to rise, then goes to RESET.
   * - 2
     - RESET
     - Domain held in reset for 8 cycles with its clock running. Then goes to ON if POWER is set and
       ISOLATE is clear, else to ISOLATED.
   * - 3
     - ON
     - Domain usable. Goes to DRAIN when ISOLATE is set or POWER is cleared.
   * - 4
     - DRAIN
     - New upper accesses are refused while those in flight complete. Goes to ISOLATED once no upper access
       has been in flight for 2 consecutive cycles.
   * - 5
     - ISOLATED
     - Clamps closed, domain clock stopped, rail on. Goes to DOWN when POWER is clear, else to ON when
       ISOLATE is clear.
   * - 6
     - DOWN
     - Request low. Waits for ack to fall, then goes to OFF. This is the state after a core reset.

In RESET, ON, DRAIN and ISOLATED, an ack seen low sends the sequencer to DOWN at once, whatever CTRL holds.
The clamps close one edge after the edge at which the sequencer saw ack low, because their enable is held in
a register beside them. An upper read whose response register loads after the clamps have closed returns
zero with status 0. Its line is lost with the rail.

The outputs of the sequencer are summarized below. An upper access is a read or write of physical pages 64
to 127. The domain is usable only in ON. The clamps stay open through DRAIN so that the read data of upper
accesses already in flight can return.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Output
     - States in which it is active
   * - ``sw_pwr_req`` high
     - UP, RESET, ON, DRAIN, ISOLATED
   * - Domain clock running
     - RESET, ON, DRAIN
   * - Domain reset asserted
     - OFF, UP, RESET, DOWN
   * - Clamps open
     - ON, DRAIN (from the edge after the state is entered to the edge after it is left)
   * - Upper pages allocated and new upper accesses sent to the banks
     - ON

An upper read or write whose translation is found while the state is not ON is answered with status 3.
Frees are always served, because they touch only always-on state.

Power-down and power-up
~~~~~~~~~~~~~~~~~~~~~~~

To power the domain down, run these steps.

#. Set ``CTRL.ISOLATE``. Upper allocation stops and new upper reads and writes get status 3.
#. Free the upper pages that are still mapped. Each free gets status 0.
#. Wait until ``STATUS.STATE`` reads ISOLATED.
#. Clear ``CTRL.POWER``. The request falls, and STATE reads OFF once the controller has dropped ack.

An upper page left mapped across a power cycle stays mapped, and reads of it return undefined data with
status 0 after power-up. Freeing the upper pages in step 2 avoids this.

To power the domain up, write CTRL with POWER set and ISOLATE clear. The sequencer raises the request,
waits for ack, resets the domain and enters ON. The state is RESET from the edge at which the sequencer
first sees ``sw_pwr_ack`` high for exactly 8 cycles, and ON from the next edge, with no cycle in between.
An upper read or write whose translation is found in the first cycle of ON goes to its bank. A single write is enough, because the cleared ISOLATE takes
effect only when RESET ends. The upper banks have lost their contents.

To take the domain out of use for a while without dropping the rail, set ISOLATE and later clear it. The
sequencer passes through DRAIN to ISOLATED and back to ON without a domain reset, and the upper banks keep
their contents.

After a core reset the sequencer starts in DOWN. CTRL resets to POWER set and ISOLATE clear, so the
sequencer waits for ack low, requests power, resets the domain and enters ON without software. A core
reset therefore power-cycles VDD_SW.

In test mode (``test_mode`` high) ``sw_pwr_req`` is forced high, the domain clock runs, and the clamps are
open while ``sw_pwr_ack`` is high.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. The one exception is an APB access that
the register file served before a core reset reached it, which can complete during that reset (section A
reset during a transfer between clocks).

- ``rst_n`` reaches the logic 2 rising edges of ``clk`` after it falls, so the outputs take their reset
  values after the third edge, and it releases the logic 4 edges after it rises. Every ``req_ready`` is
  low from the second edge on, so no request is transferred at the third edge, which clears the queues.
  After the release all ``req_ready`` and ``rsp_valid`` outputs are low until the page table has
  been cleared. The clear takes 256 cycles, and the first cycle with ``req_ready`` high follows the 261st
  rising edge after ``rst_n`` rises. A request accepted before the reset reached the logic gets no
  response if its response had not appeared by then. ``STATUS.CLEARING`` is high during the clear.
- ``presetn`` acts on ``pclk`` with the same delays. ``pready`` is low from the second rising edge of
  ``pclk`` after ``presetn`` falls and stays low while the APB side is in reset, so no access completes at
  the edge that clears the slave. An access that is still presented after the release is served as a new
  access.

The minimum length of each reset and what it clears are given in the specification (section Clocks and
resets).

Concurrent requests
-------------------

The cases below are the places where requests can meet on one address or one resource. Where the order
is free, a testbench must accept each order listed.

Two ports on one bank
~~~~~~~~~~~~~~~~~~~~~

Each bank takes one access per cycle. When several ports want one bank in the same cycle, the bank's
arbiter grants them in round-robin order. After reset port 0 has the highest priority, and a port that is
granted goes to the end of the order. A port waits at most 3 cycles. The order between ports is free.
A read and a write of one line from two ports, accepted in the same cycle, can return the old or the new
line, and two writes of one line from two ports can leave either value. A read accepted after the
response of a write of the same line on another port returns that write's data or a later one. Requests
of one port reach the banks in request order.

A free and an access on another port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A free is posted. The freeing port hands it to the allocator's free queue, answers it with status 0 in its
normal slot and goes on, and the free is applied in the page table some cycles later. While the free
queue is full, the freeing port waits with the free at the head of its pipeline.

- Before the free is posted, an access of another port to the same context and virtual page can still
  use the old physical page. A read returns the old data, and a write lands in the old page. The page
  is kept in quarantine until all such accesses have passed the bank.
- From the cycle after the free is posted until it has been applied, a request of any port and any
  opcode to that context and virtual page waits before translation. It then walks the page table, so a
  read gets status 1 and a write maps a fresh page.
- A translation that a port holds for the freed physical page when the free is applied is cancelled, and
  that request walks again.

Because the response of a free comes after the free is posted, a request that is accepted after that
response never uses the old page. Two frees of one page both get status 0, and the page is freed once.

Two first writes to one page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When two ports write the same unmapped context and virtual page at about the same time, the page is
mapped once. Both writes get status 0 and both land in that physical page. If they write the same line,
either value can remain. A read from another port that meets a first write gets status 1 if its walk
was done before the mapping and status 0 with the new page after it. A read accepted after the write's
response gets status 0.

A write that finds no free page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first write takes a page of the enabled halves as the allocation rules of the specification give. While
the only free pages are in quarantine, the write waits for them. Before it answers status 2, a first
write waits until every free posted before it has been applied and has left quarantine, and tries again.
Status 2 is given only when no enabled half then has a free page. If a port frees a page and then
first-writes a new one, the write therefore does not get status 2 for lack of that page, unless a first
write of another port takes it first. The order among first writes that wait for a page is free.

An APB write and the power sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer reads CTRL at each edge, so a CTRL write that arrives while a state change is under way is
seen at the next edge, and the exits in the state table apply to the new value. In ISOLATED a cleared
POWER takes priority over a cleared ISOLATE, so a write of POWER clear and ISOLATE clear always leads to
DOWN. When POWER is set again before ack has fallen, the sequencer still completes DOWN and OFF and then
powers up through UP and RESET, which is the only way back to ON. In RESET the choice between ON and
ISOLATED uses CTRL as it is in the last cycle of RESET.

A CTRL write takes effect before its ``pready``. An upper access accepted on an engine port after the
``pready`` of a write that sets ISOLATE or clears POWER gets status 3. An upper access accepted before it
is either served or answered with status 3, and the order is free. A first write answered with status 3
in this way can leave its virtual page mapped to an upper page, which software frees in step 2 of the
power-down.

A counter write and an event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write wins, as given in Registers.

A reset during a transfer between clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An APB write is applied whole or not at all. The request fields are held in registers without reset until
the handshake ends, and the ``clk`` side applies a write in one cycle.

- ``presetn`` alone abandons the access on the APB side. If the ``clk`` side had already served it (its
  acknowledge had risen), a write has taken effect. Otherwise the ``clk`` side ignores the request, because
  it follows the APB reset through a synchronizer of its own and serves nothing from the moment the reset
  is seen until the APB side has left it. The same rule makes a power-on safe when ``rst_n`` ends before
  ``presetn`` has reached the APB flip-flops. A request that rises within about three ``clk`` cycles of the
  assertion of ``presetn`` races the two synchronizers, so for such a request the order is free: the write
  is applied or dropped, and no response is given either way. After the release, the APB side waits
  for the ``clk`` side to end the handshake before it accepts a new access.
- ``rst_n`` alone resets the ``clk`` side but not the handshake. The acknowledge and both synchronizers of
  the handshake take no core reset, and the acknowledge is cleared only by the APB side's reset, so an
  access in progress ends exactly once, whichever ``pclk`` or ``clk`` cycle the reset falls in:

  - If the register file served the access before the reset reached it, the access is over on the
    ``clk`` side. A write has taken effect, and the reset may then clear the register that it wrote. A
    read returns the answer taken before the reset, all 32 bits of it. ``pready`` can then rise while the
    register file is still in reset.
  - Otherwise the request waits through the reset and is served once after it, against the registers'
    reset values.

  Which case applies depends on when ``rst_n`` falls, counted from the ``pclk`` edge at which ``psel`` and
  ``penable`` are first sampled high. If it falls before the last rising edge of ``clk`` ahead of that
  ``pclk`` edge, the access waits. If it falls after the second rising edge of ``clk`` that follows it, the
  access has been served. Between the two either case can apply, because the request and the reset each
  pass a synchronizer.

  Counted from the ``pclk`` edge at which ``psel`` and ``penable`` are first sampled high, ``pready`` rises
  at or before the fourth ``pclk`` edge. After a core reset it rises at or before the fourth ``pclk`` edge
  after the sixth ``clk`` edge that follows the rise of ``rst_n``, if that is later. The next access is
  served as usual. ``pslverr`` is not used for a reset.

The handshake is set up by ``presetn`` alone. At power-on, and whenever the ``clk`` side may hold an
unknown state, ``presetn`` must be asserted while ``clk`` runs for at least three cycles. The register file
clears its acknowledge on the third ``clk`` edge after ``presetn`` falls.

Release 1.0 cleared the acknowledge with ``rst_n``. A request that was still raised after a core reset was
then served a second time, which could apply a write twice and mix the bits of two answers in ``prdata``.
Release 1.1 removes that case with the rule above.
