AHB slave, bridge, registers and resets
---------------------------------------

Firmware reaches the core through three small units. ``ahb`` is the AHB-Lite
slave on ``hclk``, ``regs`` holds the registers on ``clk`` and forwards the
table and Gram windows to ``mf`` and ``est``, and ``crg`` makes the resets of
both domains. Between ``ahb`` and ``regs`` sits a one-access bridge: the fabric
flips a request toggle, the core flips an acknowledge toggle back, and each
toggle crosses through a two-flop synchronizer (``sync_bit``) and one more
flop. The address, write flag and data are held in registers while they
cross, so they need no synchronizer of their own.

Access flow
~~~~~~~~~~~

``ahb`` decodes the address phase at once. A transfer with ``ahb_hsize`` other
than 2, an unaligned address or an address outside the map gets the
two-cycle ERROR without crossing, and so does every access while the core is
seen in reset. The unmapped addresses are 0x028 to 0x3FC in the base and
0x030 to 0x3FC in the final revision, whose ``CFO_CTRL`` and ``FREQUENCY``
take 0x028 and 0x02C and cross like the other registers. IDLE and BUSY get
the zero-wait OKAY that the slave gives whenever it has no data phase. A
legal read flips the request toggle at the end of its address phase. A legal
write waits one cycle, takes ``ahb_hwdata`` at the end of the first data
cycle and flips the toggle then.
The data phase holds ``ahb_hreadyout`` low until the acknowledge arrives, and
ends with OKAY and ``ahb_hrdata``, or with ERROR when ``regs`` set
``bridge_err``.

``regs`` takes a request when the delayed toggle differs from the last one it
took and no window access is open. A register access is answered in that
cycle. A window access checks ``ENABLE`` and ``IDLE`` first. If the window is
closed, it is answered with ``bridge_err`` and changes nothing. Otherwise
``regs`` sends one request to ``mf`` or ``est`` and answers on the
acknowledge. Read data and ``bridge_err`` are loaded before the acknowledge
toggle flips and stay until the next request.

The bench measured these wait states (``ahb_hreadyout`` low) at 12.0 ns and
20.0 ns, with a firmware-port latency of 1 to 6 cycles in the stand-ins:

.. list-table::
   :header-rows: 1

   * - access
     - wait states
   * - register read
     - 5 to 6
   * - register write
     - 6 to 7
   * - table or Gram window
     - 7 to 12
   * - ERROR (illegal, closed window, core in reset)
     - 1, then the ERROR cycle with ``ahb_hreadyout`` high

The payload paths between the domains (``bridge_addr``, ``bridge_write``,
``bridge_wdata`` into ``clk`` and ``bridge_rdata``, ``bridge_err`` into
``hclk``) are stable for at least three cycles of the receiving clock before
they are used, because the toggle that announces them passes three flops. They
are constrained with a maximum delay of one receiving period rather than cut.
An assertion in ``ahb`` checks that the payload does not change while a
request waits.

Firmware port of mf and est
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tbl_fw_*`` and ``gram_fw_*`` use the same handshake. ``regs`` raises
``fw_req`` for one cycle, with ``fw_write``, ``fw_addr`` and ``fw_wdata``
valid in that cycle and held until ``fw_ack``. The unit answers with a
one-cycle ``fw_ack`` any number of cycles later, with ``fw_rdata`` valid in
that cycle for a read. There is at most one open request, and ``regs`` ignores
``fw_ack`` when none is open. ``fw_addr`` is the word index in the window,
``haddr[9:2]`` for the table and ``haddr[10:2]`` for the Gram memory. The unit
must keep a request that arrives while its memory is busy and serve it later,
because the request is not repeated. For the table memory that is the cache
load, and the matched filters section gives the outcome.

Interrupt
~~~~~~~~~

``IRQ_STATUS`` takes ``evt_pkt_done``, ``evt_cut`` and ``evt_discard`` into
bits 0 to 2. In each cycle the new value is the old one with the bits of a
write to ``IRQ_STATUS`` cleared and then the events of that cycle set, so an
event wins over a clear in the same cycle. ``irq_core`` is a flop of
``(IRQ_STATUS & IRQ_MASK) != 0``. ``ahb`` passes it through a synchronizer and
one more flop to ``irq``. A change of ``IRQ_STATUS`` or ``IRQ_MASK`` reaches
``irq`` within one ``clk`` cycle and four ``hclk`` cycles (three without a
synchronizer miss), 92 ns at the functional clocks. The longest delay from
``irq_core`` to ``irq`` seen in the bench was 63.0 ns. After ``hresetn``
rises, ``irq`` follows ``IRQ_STATUS & IRQ_MASK`` from the 5th ``hclk`` edge
(the 6th on a synchronizer miss).

Resets
~~~~~~

``crg`` has one ``sync_reset`` per domain, giving ``core_rst_n`` and
``fab_rst_n`` with asynchronous assertion and release two edges after the
pin rises. Each of these is also synchronized into the other domain by a
plain ``sync_bit``, on both edges, giving the flags ``core_rst_n_fab`` (in
``hclk``) and ``fab_rst_n_core`` (in ``clk``). The flags are never reset, so
they follow the other domain all the time and are already valid when their
own domain leaves reset. In scan, ``test_mode`` forces all four outputs high.

.. list-table::
   :header-rows: 1

   * - signal
     - clock
     - asserts
     - releases
   * - ``core_rst_n``
     - ``clk``
     - with ``rst_n``
     - at the 2nd ``clk`` edge after ``rst_n`` rises (3rd on a synchronizer miss)
   * - ``fab_rst_n``
     - ``hclk``
     - with ``hresetn``
     - at the 2nd ``hclk`` edge after ``hresetn`` rises (3rd on a miss)
   * - ``core_rst_n_fab``
     - ``hclk``
     - 2 to 3 ``hclk`` edges after ``core_rst_n`` falls
     - 2 to 3 ``hclk`` edges after ``core_rst_n`` rises
   * - ``fab_rst_n_core``
     - ``clk``
     - 2 to 3 ``clk`` edges after ``fab_rst_n`` falls
     - 2 to 3 ``clk`` edges after ``fab_rst_n`` rises

The bridge needs both toggles equal whenever neither side has an open access.
A reset of one domain alone clears only its own toggle, so each flag clears
the other half synchronously: ``core_rst_n_fab`` low sets the request toggle
to 0 and ends a waiting access with ERROR, and ``fab_rst_n_core`` low sets the
acknowledge toggle and the last taken request to 0. Because the flags are
synchronous in the domain they act on, the AHB response flops and the core
registers never see a half-changed input. Each toggle passes one flop more
than the flag, so a toggle changed by a reset always arrives no earlier than
the flag that explains it. The crossing address, data, read data and
``bridge_err`` are not reset, so a reset of the sending side cannot change
them while the other side reads them.

Without these steps the bridge fails in the cases below. Each was seen in
the bench with the step removed.

.. list-table::
   :header-rows: 1

   * - case
     - failure
   * - ``rst_n`` alone after an odd number of accesses, fabric toggle not cleared
     - the core takes the stale request toggle as new and replays the last payload,
       the fabric later sees an acknowledge it did not ask for
   * - ``hresetn`` alone after an odd number of accesses, core toggles not cleared
     - the core replays the last write (a ``IRQ_STATUS`` clear), or the fabric
       sees a false acknowledge and returns stale data with OKAY
   * - request toggle without the extra flop
     - after ``hresetn`` the cleared toggle reaches the core before the flag and
       is taken as a request
   * - acknowledge toggle without the extra flop
     - when ``rst_n`` falls while a write waits, the acknowledge cleared by the
       reset can arrive before the flag, so the write is answered OKAY and never done
   * - acknowledge looked at before the flag
     - a read that a core reset has cut returns OKAY with stale data

A reset of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^

While ``rst_n`` is low, the fabric keeps running. From at most four ``hclk``
cycles after ``rst_n`` falls until the flag rises again, every access that
needs the core gets ERROR, and an access that is waiting ends with ERROR. A
waiting access whose answer had already left the core can still end with
OKAY, and then its read data are right and its write was done. A write that
ends with ERROR in this race may or may not have been done, because the core
can finish it just before the reset. A table or Gram word written that way
keeps whichever value it got, and no other table or Gram word changes. The registers, counters and ``IRQ_STATUS`` are
cleared, and ``irq`` falls within four ``hclk`` cycles.

While ``hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and
``irq`` is low, and the AHB master is in reset as well. The core keeps its
registers, counters, ``ENABLE`` and its datapath. A request that reached the
core before its flag is carried out whole, and its answer is dropped. One that
had not arrived is never carried out. A window access that is open at the
flag runs to its acknowledge, which is then not passed back.

Minimum lengths
^^^^^^^^^^^^^^^

Below, ``Tc`` and ``Th`` are the ``clk`` and ``hclk`` periods. A change is
caught by a synchronizer at the first rising edge after it, or at the second
on a miss, and the synchronizer's output follows one edge later. Both clocks
must run while a reset is low. The core and fabric logic resets
asynchronously, so only the bridge sets the lengths.

``rst_n`` must stay low until the fabric has cleared its request toggle, or
the core leaves reset and takes the old toggle as a new request. The fabric
clears it at the edge after the flag falls, at most ``4 Th`` after ``rst_n``
falls. The core samples the toggle first at the third ``clk`` edge after
``rst_n`` rises, at least ``2 Tc`` after. So ``rst_n`` needs more than
``4 Th - 2 Tc`` (56 ns). The fabric must also see the acknowledge toggle,
cleared when ``rst_n`` falls, before its flag rises. The toggle passes the
fabric's synchronizer and one more flop, so it arrives up to ``4 Th`` after
``rst_n`` falls, and ``core_rst_n_fab`` rises at the earliest ``Tc + Th``
after ``rst_n`` rises, which needs more than ``3 Th - Tc`` (48 ns). The rule is therefore four ``hclk`` cycles, which is
80 ns at the functional clocks, or 6.7 ``clk`` cycles.

``hresetn`` must stay low until the core has cleared its acknowledge toggle,
or the fabric reads the old toggle after it leaves reset. The core clears it
at most ``4 Tc`` after ``hresetn`` falls, and the fabric samples it first at
least ``2 Th`` after ``hresetn`` rises, which needs more than ``4 Tc - 2 Th``.
The request toggle that the reset clears must also have passed the core's
three flops before the core flag rises again, which needs more than
``3 Tc - Th``. Both are met by four ``clk`` cycles, which is 48 ns at the
functional clocks, or 2.4 ``hclk`` cycles. The same four cycles keep the
payload stable for a request that the core takes just before its flag.

At power-up both resets must be low together, with both clocks running, for
the longer of the two lengths. In scan shift both clocks run at 40 ns, and
the same rules give 160 ns for ``rst_n`` and 160 ns for ``hresetn``.

The first access after a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - reset
     - access offered after the release
     - outcome
   * - ``rst_n`` alone
     - address phase taken earlier than ``Tc + 2 Th`` (52 ns) after ``rst_n`` rises,
       which includes the first two ``hclk`` edges
     - ERROR, nothing changes
   * - ``rst_n`` alone
     - taken later than ``3 Tc + 4 Th`` (116 ns) after ``rst_n`` rises
     - carried out as usual
   * - ``rst_n`` alone
     - in between
     - ERROR with nothing changed, or carried out
   * - ``hresetn`` alone
     - taken at the 1st or 2nd ``hclk`` edge after ``hresetn`` rises
     - not taken, the data phase is a zero-wait OKAY and nothing changes
   * - ``hresetn`` alone
     - taken at the 3rd edge
     - carried out as usual, or not taken on a synchronizer miss
   * - ``hresetn`` alone
     - taken at the 4th edge or later
     - carried out as usual
   * - both
     - from the 3rd or 4th ``hclk`` edge, as for ``hresetn``
     - as for ``rst_n`` alone, timed from the release of ``rst_n``

An AHB master therefore starts its first transfer after ``hresetn`` no
earlier than the fourth ``hclk`` cycle, and firmware that resets the core
waits 116 ns or retries on ERROR.

Unit test
~~~~~~~~~

``tests/unit/bus/run.sh`` builds a Verilator bench of ``crg``, ``ahb`` and
``regs`` with simple memories standing in for the firmware ports of ``mf`` and
``est``, and runs it over five seeds with the wrapper synchronizers and with a
bench view of ``sync_bit`` and ``sync_reset`` that takes a change less than
3 ns before an edge at random, as a metastable first stage would. Every run
starts from a random state (``--x-initial unique``) with both resets at their
minimum length. ``clk`` runs at 12.007 ns against a 20.0 ns ``hclk``, so the
phase between them drifts through the whole run, and its start is random.
``gen_vectors.py`` writes ``vectors.txt``, the access program with the
outcome of every access from a model of the register map. The bench acts as
an AHB master with back-to-back transfers, cancels the next transfer after
some ERROR first cycles, and checks the form of every response.

``gen_vectors.py --revision final`` writes the final revision's program
instead: ``ID`` reads 0x444D0002, ``CFO_CTRL`` and ``FREQUENCY`` are read,
written, reset and met by the reset trials, each ``S`` line also sets the
frequency input, and the ERROR cases start at 0x030. ``run.sh --revision
final`` plays it on the final revision's ``ahb``, ``regs`` and ``crg`` from
the patched copy that ``make final_src`` writes, with ``CORRECT`` and
``FREQUENCY`` connected, and ``make final_unit`` runs it. All ten runs pass,
while ``run.sh`` alone keeps the base program on ``rtl/``. Against the base
RTL the final program fails as it must: 505 errors with seed 1, starting
with the read of ``ID`` and the ERROR answers at 0x028 and 0x02C.
``--corrupt`` spoils the expected value of the first ``ID`` read, and every
run then fails.

The program covers the reset values, every register read and write, writes to
read-only registers, all ERROR cases, windows at their bounds and with
``ENABLE`` set or ``IDLE`` low, IDLE, BUSY and unselected transfers, the
counters, ``IRQ_STATUS`` and ``irq``, and a clear meeting an event in the
cycles before, at and after the write. It then asserts each reset alone and
both together, at the minimum length, at offsets through every ``hclk`` cycle
of a transfer, with an access or a burst of reads in the first cycle that the
port allows after the release. A monitor on the bridge ports fails on an
acknowledge that no open request explains.

.. list-table:: Results of one run (plain synchronizers, seed 1)
   :header-rows: 1

   * - item
     - result
   * - operations, AHB accesses (ERROR)
     - 3,289, 2,541 (219)
   * - reset trials ``rst_n``, ``hresetn``, both
     - 156, 85, 41
   * - trials with the toggles at 0 and at 1 when the reset fell
     - 134 and 148
   * - first accesses after a reset
     - 89, 85, 26, plus 35 transfers offered inside the fabric reset
   * - in-flight accesses answered OKAY after ``rst_n`` fell
     - 8
   * - first OKAY after ``rst_n`` rose
     - 53.7 to 99.9 ns
   * - event against clear, before, same cycle, after
     - 6, 3, 15
   * - all ten runs
     - PASS

Every check was seen to fail on a broken copy of the RTL or on a reset
shorter than its minimum:

.. list-table::
   :header-rows: 1

   * - change
     - runs failing of 10
     - first failure
   * - no clear from ``fab_rst_n_core`` in ``regs``
     - 10
     - acknowledge without an open request
   * - no clear from ``core_rst_n_fab`` in ``ahb``
     - 10
     - acknowledge without an open request
   * - request without its extra flop
     - 5, all with synchronizer misses
     - ``IRQ_STATUS`` clear replayed after ``hresetn``
   * - acknowledge without its extra flop
     - 5, all with synchronizer misses
     - write answered OKAY after ``rst_n`` fell, word unchanged
   * - acknowledge before the flag
     - 10
     - read cut by ``rst_n`` returned OKAY with stale data
   * - clear wins over an event
     - 10
     - ``IRQ_STATUS`` after a same-cycle clear and event
   * - ``rst_n`` held 30 ns
     - 10
     - acknowledge without an open request
   * - ``rst_n`` held 50 ns
     - 0
     - none, 50 ns fails only with a synchronizer miss at the worst phase, which no run hit

A shorter ``hresetn`` (10 ns) also passes, because ``fab_rst_n`` itself lasts
at least two ``hclk`` edges longer. The 48 ns rule covers a synchronizer that
misses on both sides, which the bench makes rare.

Not covered: counter wrap at 2^32, which needs 2^32 events, and the real
``mf`` and ``est``, which the stand-ins replace. The bench view of the
synchronizers resolves a late change either way but does not model a
metastable output that settles late.
