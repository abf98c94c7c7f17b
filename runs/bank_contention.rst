Bank contention test
====================

Each bank arbiter keeps the order of the four ports as six pair bits and, after a grant, rotates the order
so that the winner goes to the end. With the rotation enabled on every port that was not granted
(``if (!(gnt[w]))`` in ``pbuf_bank_arb``), the last such port in the loop sets the order, which is then
almost fixed: port 0 goes first, and a port 3 that wins stays first. A port behind another that keeps
requesting waits as long as that port has requests. Release 1.7 passes every test of the project with this
fault: the twelve runs of the main bench, the translation cache test and every CI step. The interface
gives the rule that it breaks, since a request that loses arbitration for its bank waits one cycle for each
loss and at most 3 cycles (Interface, Responses, and Two ports on one bank). No test made four ports meet on
one bank long enough to see it.

The test
--------

The main bench is locked as release 1.7 left it, so the test is a second test of the project's engine port
testbench (``tb/pbuf_port_tb.sv``, ``+test=contention``), which drives the ports of ``jessamine_pbuf`` and
lets the reference model check every answer. It maps one page of each half, loads the page into every
port's cache and then, for each of the eight banks in turn, has all four ports send 16 hit requests to that
bank in the same cycles. Every fourth request writes the port's own line of the bank and the others read the
four ports' lines, so that no two ports write one line.

A hit without a conflict is answered 6 cycles after acceptance, and behind the previous answer of its port in
the next cycle at the earliest. The cycles that a response waited beyond both are its lost arbitration
cycles, and they must be 0 to 3. Two answers from one bank's burst in one cycle also fail the test, because
a bank takes one access per cycle. The order between ports is not checked, because the interface leaves it
free.

``make arb-tests`` (a CI step, and a step of ``make signoff``) runs the test on the RTL, then on a scratch
copy of the RTL in which the fault is switched on by a plusarg, and demands that the copy pass with the fault
off and fail with it on, with a lost-arbitration line as its first error.

Results
-------

Run ``bank_contention`` is ``.ci/run`` (``make ci``) on a clean clone of commit 8251de7, which added the
test, with an empty build folder and no home folder set. It gave 17 passed and 0 failed in 1,047 s over the
steps (17.6 minutes with the package step). Its ``arb-tests`` step printed::

   rtl          BENCH PASS (50 ms)
       cycle 1146: longest wait for a bank 3 cycles
   no_fault     BENCH PASS (85 ms)
   arb_rotate   BENCH FAIL (24 errors) (84 ms)
       as expected: ERROR cycle 635: port 1 response 0 waited 16 cycles for bank 0, at most 3 lost arbitration cycles allowed

Every bank reached a wait of exactly 3, so the bound is met and is not loose for a port that sends a request
every cycle. The same first error came from the fault written as a one-line change of the RTL file, built
apart from the make target.

.. list-table:: Arbiter faults on the contention test (scratch copies of the RTL, outside the make target
   except the first)
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Contention test
   * - Rotation on every port that was not granted
     - fails: port 1 response 0 waited 16 cycles for bank 0
   * - ``rank_after`` with ``+ 4`` in place of ``+ 3`` (the winner stays first)
     - fails: port 0 response 0 waited 16 cycles for bank 0
   * - Rotation loop over ports 0 to 2 only (a grant of port 3 leaves the order)
     - fails: port 0 response 0 waited 16 cycles for bank 0

The translation cache test passes with each of the three.

What the test cannot see
------------------------

The reset value of the order is not tested. Any order meets the interface, which leaves the order between
ports free, and the first grant on a bank replaces all six bits, so no output can show an order other than
port 0 first. A reset value that is no order at all (port 0 ahead of 1, 1 ahead of 2 and 2 ahead of 0)
would stall a bank if three ports met on it before its first grant after reset. The test does not make that
case and no such fault was run.

The test runs at the bench's 0.8333 ns clock with one seed. The wait bound is checked only for hits; a miss
has no upper bound in the interface.
