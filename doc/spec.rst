=================================
Elbert-RIM Specification
=================================

1 Overview
==========

Elbert-RIM (``rim_top``) is the range-imaging processor of the wind-profiler
radar chip. The radar sends five carriers 250 kHz apart, switched from pulse to
pulse. The block takes one down-converted sample per range gate and pulse,
removes the phase offset of its carrier, and integrates the samples coherently
per gate and carrier. Each completed set of five coherent sums is a vector z,
whose 5x5 outer product is added to the covariance record of its gate over the
dwell. At dwell end every gate's covariance is loaded on its diagonal, inverted,
and scanned over 48 sub-gate heights with Capon weights. The resulting power
profile leaves on a 64-bit AXI4-Stream port, one packet per gate.

The block is one flat hardened level on IHP SG13G2. The core clock is 125 MHz
(8 ns), the configuration ring runs on its own 20 MHz clock, and the memories
are fourteen single-port RM_IHPSG13_1P_256x64_c2_bm_bist macros. The planned
size is 110,000 cells with three gate engines. The ports, the sample and stream
protocols and the register semantics are given in the Elbert-RIM interface
specification. This document gives the internal organisation, the cycle budget,
the arithmetic, the memory plan, the floorplan and the timing budget.

The single top-level parameter is listed below.

=============== ======= ======= ==========================================
Parameter       Default Range   Meaning
=============== ======= ======= ==========================================
``NUM_ENGINES`` 3       1 to 4  number of gate engines, chosen as in
                                section 13
=============== ======= ======= ==========================================

The ring node address ``NODE_ID`` is a parameter of ``rim_ring_node`` only
(default 1). It is not passed from the top, so the hardened block answers to
node 1.

2 Register ring
===============

The register ring runs on ``ring_clk``. Frames of two 16-bit words pass
through the node with a fixed delay of two ``ring_clk`` cycles. A write or
read addressed to node ``NODE_ID`` is answered in the passing frame. The frame
format and the semantics of each register are specified in the Elbert-RIM
interface specification, section 6.

The register map is given below. Registers are 16 bits wide and unused bits
read 0.

======== ============== ====== ======== ===========================================
Address  Name           Access Reset    Fields
======== ============== ====== ======== ===========================================
0x00     CONTROL        W      0        bit 0 COMMIT (write 1 to commit), reads 0
0x01     STATUS         R      0        bit 0 COMMIT_BUSY, bit 1 CFG_VALID,
                                        bit 2 DWELL_OPEN, bit 3 DRAIN_ACTIVE,
                                        bit 4 DWELL_REFUSED, bit 5 SAMPLE_OVERRUN,
                                        bit 6 SATURATED
0x02     GATE_COUNT     RW     256      [8:0] gates per pulse, 0 and values over
                                        256 act as 256
0x03     COH_LEN        RW     1        [6:0] pulses of each carrier per coherent
                                        interval, 0 and values over 64 act as 64
0x08     PHASE0         RW     0        [15:0] phase offset of carrier 0
0x09     PHASE1         RW     0        [15:0] phase offset of carrier 1
0x0A     PHASE2         RW     0        [15:0] phase offset of carrier 2
0x0B     PHASE3         RW     0        [15:0] phase offset of carrier 3
0x0C     PHASE4         RW     0        [15:0] phase offset of carrier 4
0x10     SCAN_START     RW     0        [15:0] scan phase of height 0
0x11     SCAN_STEP      RW     0x0400   [15:0] scan phase step per height
0x12     LOADING        RW     0x1000   [15:0] relative diagonal loading, values
                                        below 4096 act as 4096
0x1F     ID             R      0x5249   block identifier
======== ============== ====== ======== ===========================================

Phases are unsigned fractions of a turn (0x10000 is one turn). STATUS bit 0 is
kept on the ring side. Bits 1 to 6 are the latest status snapshot received from
the core (section 3.3). They read 0 after a ring reset until the first snapshot
arrives, and during a core reset (section 4.2).

3 Configuration and status crossings
====================================

3.1 Signals crossing between the clocks
---------------------------------------

Configuration moves from ``ring_clk`` to ``clk`` by a four-phase request and
acknowledge handshake, and status moves back by a second handshake of the same
kind. Every single-bit crossing goes through a two-flop ``rim_sync``. The
multi-bit values are qualified crossings, which are held stable while the
synchronized request that enables their capture is high. The crossings are
listed below.

================ ============== ====== ===========================================
Signal           Direction      Bits   Method
================ ============== ====== ===========================================
``req``          ring to core   1      ``rim_sync`` on ``clk`` in ``u_cfg``
commit copy      ring to core   144    captured by the core while synchronized
                                       ``req`` is high, stable until ``ack`` falls
``ack``          core to ring   1      ``rim_sync`` on ``ring_clk`` in ``u_cfg``
``cfg_valid``    core to ring   1      ``rim_sync`` on ``ring_clk`` in ``u_cfg``
``sreq``         core to ring   1      ``rim_sync`` on ``ring_clk`` in ``u_cfg``
status snapshot  core to ring   6      captured by the ring while synchronized
                                       ``sreq`` is high, stable until ``sack``
                                       is seen
``sack``         ring to core   1      ``rim_sync`` on ``clk`` in ``u_cfg``
core run flag    core to ring   1      ``rim_sync`` on ``ring_clk`` in ``u_cfg``
``rst_n``        pin to core    1      ``rim_reset_sync`` on ``clk``
``ring_rst_n``   pin to ring    1      ``rim_reset_sync`` on ``ring_clk``
================ ============== ====== ===========================================

The commit copy holds GATE_COUNT (9 bits), COH_LEN (7), PHASE0 to PHASE4 (80),
SCAN_START, SCAN_STEP and LOADING (16 each). It holds the effective values, and is
loaded at the same ``ring_clk`` edge at which ``req`` rises. The status holding
register is loaded at the same ``clk`` edge at which ``sreq`` rises. Each
capture happens only after the request has passed a two-flop synchronizer, at
least two edges of the capturing clock (16 ns in the core) after the launch.
Every path between the clocks, into a synchronizer or into a capture register,
is therefore bounded by a maximum delay of one ``clk`` period (8 ns) with the
hold check removed, so the captured value is always settled. These bounds are
the only timing exceptions between the clocks.

The synchronizers have no reset. They follow their source within two edges of
a running clock, so that a reset of one domain alone never shows the other
domain a false level. For the same reason the automatic commit (section 3.2)
waits one ``ring_clk`` cycle after the ring reset ends.

3.2 Commit
----------

A commit starts when CONTROL bit 0 is written with 1, or by itself as described
below. The ring node copies the programmable registers into the commit copy and
raises ``req``. The copy has no reset and stays unchanged until ``ack`` has
fallen.

The core takes a commit when its synchronized ``req`` is high, its ``ack`` is
low and the dwell sequencer permits it. The sequencer permits a commit only in
its state RESET_WAIT, and in IDLE outside the cycle of an accepted dwell_start
(section 6.4). Taking a commit loads every core shadow register from the copy
in one cycle, sets ``cfg_valid``, raises ``ack`` and pulses ``cfg_landed``,
which clears the sticky status bits. The core drops ``ack`` when its
synchronized ``req`` falls, and the ring drops ``req`` when it sees ``ack``
high.

A commit requested while a handshake is in flight sets one pending bit. When
the ring sees ``ack`` fall, a fresh copy is taken from the registers as they
are then, and a new handshake starts. Further requests while one is pending
merge into it. COMMIT_BUSY is set at the edge that stores the CONTROL write
and clears when ``req`` and the synchronized ``ack`` are both low and nothing
is pending, that is after the last commit has landed.

The core holds ``cfg_valid`` low from its reset until a commit lands. Whenever
the ring node sees ``cfg_valid`` low with no handshake in flight (``req``,
synchronized ``ack`` and the pending bit all low), it starts a commit by itself.
A core reset therefore reloads the current ring registers, and overlapping
resets in any order end in one commit.

The core's shadow registers drive the effective values to the units:
``cfg_gate_count`` (1 to 256), ``cfg_coh_len`` (1 to 64), ``cfg_phase`` (carrier
c at bits 16c+15 to 16c), ``cfg_scan_start``, ``cfg_scan_step``,
``cfg_loading`` and ``cfg_valid``. They do not change from an accepted
dwell_start to the end of that dwell's profile.

3.3 Status
----------

The core loads the snapshot {SATURATED, SAMPLE_OVERRUN, DWELL_REFUSED,
DRAIN_ACTIVE, DWELL_OPEN, CFG_VALID} into its holding register and raises
``sreq``. The ring captures the snapshot on its synchronized ``sreq`` and raises
``sack``. The core drops ``sreq`` on its synchronized ``sack``, the ring drops
``sack`` when its synchronized ``sreq`` falls, and the core then loads the next
snapshot. The loop runs while the core is out of reset. One round takes at most
six ``ring_clk`` and eight ``clk`` cycles (364 ns), so a change in the core is
visible in STATUS within 12 ``ring_clk`` cycles (600 ns).

A core reset stops the loop. The core's run flag also crosses to ``ring_clk``
(section 3.1), and while it is low the ring clears its captured snapshot and
``sack``, so bits 1 to 6 read 0 until the first snapshot after the release.

The sticky bits DWELL_REFUSED, SAMPLE_OVERRUN and SATURATED are set by their
events in the core. They clear on a core reset and when a commit lands. An
event in the same cycle as ``cfg_landed`` leaves its bit set.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods by mode are given
below.

============ ============ ============ =========================================
Clock        func         shift        Drives
============ ============ ============ =========================================
``clk``      8.0 ns       50.0 ns      datapath, SRAMs, engines (each through
                                       its own clock gate), wide register
                                       banks through the gates of section 11.4
``ring_clk`` 50.0 ns      50.0 ns      ring node, ring side of the crossings
============ ============ ============ =========================================

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% on-chip variation on cells and nets, a setup uncertainty
of 0.25 ns and a hold uncertainty of 0.05 ns.

4.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asserted asynchronously. ``ring_rst_n`` is released through one
two-flop ``rim_reset_sync`` on ``ring_clk`` (``u_rst_ring``). ``rst_n`` is
released through two of them on ``clk`` in series, ``u_rst_core`` and then the
synchronizer of each core unit (``u_rst_cfg``, ``u_rst_smp``, ``u_rst_demod``,
``u_rst_cov``, ``u_rst_drain``, ``u_rst_prof``, ``u_rst_phase`` and one
``u_rst_engine`` per engine). The second stage is placed with its unit, so the
recovery paths stay local. No port accepts a transfer while the logic behind
it is in reset. The behaviour of each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core domain
     - Ring domain
   * - ``rst_n`` alone
     - Control state cleared, samples and strobes ignored, ``prof_tvalid``
       low. ``cfg_valid``, ``ack``, ``cfg_scan_start`` and ``cfg_scan_step``
       are cleared, and the other shadow registers keep their values. After
       release both stores are swept to zero and dwell_start is refused until
       the sweep has ended and a commit has landed.
     - Registers kept. The ring sees ``cfg_valid`` low and commits the current
       registers by itself, and COMMIT_BUSY shows that commit. STATUS bits 1
       to 6 read 0 from at most four ``ring_clk`` cycles after the assertion
       until the core reports again after its release.
   * - ``ring_rst_n`` alone
     - Configuration kept. The core sees ``req`` fall and drops ``ack``, so
       its side of the handshake is idle before the ring reset ends.
     - Registers return to their reset values. ``req``, the pending bit,
       COMMIT_BUSY and the status snapshot are cleared, and frames are neither
       answered nor forwarded. The commit copy keeps its value.
   * - both
     - As for ``rst_n`` alone.
     - As for ``ring_rst_n`` alone. Whichever reset ends last, one automatic
       commit of the reset values follows.

Each reset must be held low for at least 8 ``ring_clk`` cycles (400 ns, which
is 50 ``clk`` cycles), whether it is applied alone or together with the other.
The length is set by what the reset must clear.

* ``ring_rst_n`` clears every register of the ring node (input register, word
  phase, held first word and output register) as it is asserted, so no frame
  has to be flushed.
* The other side of each handshake must see the reset side's signals fall and
  answer before the reset ends. That takes the ring-side synchronizer depth of
  two ``ring_clk`` cycles (100 ns) and the core-side depth of two ``clk``
  cycles (16 ns).
* The reset edge has an arbitrary phase to both clocks, which can lose one
  cycle of each (58 ns).

The sum is 174 ns, which rounds up to four ``ring_clk`` cycles (200 ns). The
minimum is twice that, eight cycles (400 ns), which leaves 226 ns of margin.

The internal resets end at the edges given below. Edge 1 is the first rising
edge of the clock that samples the pin high.

===================================== ============ =================
Reset                                 Clock        High after edge
===================================== ============ =================
``core_rst_n`` (``u_rst_core``)       ``clk``      2
every core unit (``u_rst_<unit>``)    ``clk``      4
ring domain (``u_rst_ring``)          ``ring_clk`` 2
===================================== ============ =================

A port takes its first transfer at the following edge, which is edge 5 of
``clk`` at the sample and dwell strobe ports and edge 3 of ``ring_clk`` at the
ring input. With ``scan_mode`` high every ``rim_reset_sync`` passes its raw
pin, so every internal reset follows the pin of its domain without a clock
edge.

After a core reset the demodulator store and the covariance store are swept to
zero in 256 cycles, both banks at once, and both sweeps have ended after edge
260. A dwell_start presented 300 ``clk`` cycles or more after the release of
``rst_n`` is accepted, provided that the ring has been out of reset for at
least 8 ``ring_clk`` cycles.

4.3 Modes
---------

The block has two modes. In mode func, ``scan_en`` and ``scan_mode`` are 0
and both clocks run at their functional periods. In mode shift, ``scan_en``
and ``scan_mode`` are 1 and both clocks run at 50 ns. In shift mode every clock
gate is forced on through its test enable, and every reset synchronizer passes
its raw reset pin.

4.4 Engine clock gates
----------------------

Each engine has one ``rim_clock_gate`` (the kit's ``sg13g2_slgcp_1``), whose
test enable is ``scan_en``. Its enable is computed on the ungated clock as the
OR of the drain's load enable for that engine and the engine's busy output.
The load enable is formed in the drain from the engine's ``load_ready`` within
the cycle (section 6.5). Busy is high while a gate is in the engine, its scan
pipeline or its packet buffer. The engine therefore wakes in the cycle of its
first beat, in time for the edge that loads it, and keeps its clock until its
last beat has left. Engines idle between dwells have their clock stopped.

Inside each engine, below its gate, each of the 48 words of the packet
buffer and the scan's held diagonal sums have a ``rim_clock_gate`` of their
own, whose enable is the write of that word or the start of a scan. These
registers are written once a gate and need no hold multiplexer, and their
test enable is ``scan_en`` as well.

Outside the engines, the wide register banks of the sample input, the
demodulator, its store, the accumulator, the store slices, the scan phase unit
and the profile output have gates of the same kind (section 11.4).

5 Units
=======

The units, their instance names and their planned sizes are listed below. The
sizes are estimates and are replaced by the counts of the first full-size
synthesis.

================================ ===================== =========== =============================================== ==========
Unit                             Instance              Clock       Function                                        Cells
================================ ===================== =========== =============================================== ==========
reset synchronizers              ``u_rst_core``,       clk,        asynchronous assert, synchronous release
                                 ``u_rst_ring``        ring_clk
register ring node               ``u_ring``            ring_clk    frames, registers, commit request, status view  1,500
configuration crossing           ``u_cfg``             both        commit copy, handshakes, shadow registers       1,500
sample input                     ``u_smp``             clk, gated  port registers, sample filters                  300
carrier demodulator              ``u_demod``           clk, gated  phase rotation, coherent sums                   5,000
demodulator store                ``u_demod_mem``       clk, gated  four SRAM wrappers, reset sweep                 400
covariance accumulator           ``u_cov_acc``         clk, gated  outer product, scaling, two-row update          16,000
covariance store                 ``u_cov_mem``         clk, gated  ten SRAM wrappers, bank select, reset sweep     2,500
drain sequencer                  ``u_drain``           clk         dwell states, drain, gate hand-out              800
scan phase unit                  ``u_scan_phase``      clk, gated  scan heights, cosines and sines for all engines 10,000
gate engine (per copy)           ``g_engine[n]``       gated clk   load, inversion, diagonal sums, scan, packet    27,000
                                 ``.u_engine``                     buffer
engine clock gate (per copy)     ``g_engine[n]``       clk         clock gate of one engine
                                 ``.u_clock_gate``
profile output                   ``u_prof``            clk, gated  gate-ordered merge, AXI4-Stream register slice  1,000
================================ ===================== =========== =============================================== ==========

With three engines the planned size is 29,000 cells for the common units and 81,000 for
the engines, 110,000 in all. SRAMs, clock gates, synchronizers and reset
synchronizers are used only through the wrappers ``rim_sram_256x64``,
``rim_clock_gate``, ``rim_sync`` and ``rim_reset_sync``.

The scan phase unit is the one source of scan phases for every engine. It
runs the heights h = 0 to 47 round and round, forms theta_h = SCAN_START +
h * SCAN_STEP (mod 2^16) by accumulation, and sends all engines, every cycle,
the height h with the Q10 cosines and sines of d * theta_h for d = 1 to 4
(section 8.9). The unit runs on its own copy of ``cfg_scan_start`` and
``cfg_scan_step``. When the shadow registers differ from the copy, it restarts
at height 0 and marks the two heights still in its pipeline invalid, which a
scan then waits out before its first height. A commit lands only while no
engine scans (section 3.2), so in practice no scan waits. The unit belongs in
the east logic between the engines, which are stacked north to south. Its
outputs are registered in the unit and again at every engine (103 bits of
valid flag, height and phases), so the wire to any engine has a whole cycle.

6 Data flow and cycle budget
============================

6.1 Sample slot
---------------

Samples arrive at most once every 8 cycles, which defines the 8-cycle slot.
Every unit that works per sample finishes its memory traffic within 7 cycles of
the slot, so that two consecutive slots never use one macro in the same cycle.

6.2 Demodulator
---------------

The sample input registers the sample at the port and applies the filters of
the interface specification. The demodulator looks up the cosine and sine of
the carrier's phase offset, rotates the sample, and reads, updates and writes
back the gate's row of the demodulator store. A row holds five complex coherent
sums of 24-bit I and Q (240 of 256 bits). Each carrier has a pulse counter and
each row a live bit, and an accepted dwell_start clears all of them. A row's bit
is set by its first read in the dwell, and a row whose bit is clear reads as
zero in all five sums, so no sum is carried from one dwell into the next. The
store itself cannot be swept at dwell_start, because a sample can arrive in the
same cycle. The first pulse of a coherent interval writes its rotated sample
into the sum, later pulses add to it. On the sample that completes the last
pulse of carrier 4, the demodulator passes all five sums (vector z) to the
covariance accumulator and writes the row back as zero in the same slot. A
carrier's pulse counter advances on its accepted sample of the last gate
(``cfg_gate_count`` - 1) and wraps after ``cfg_coh_len`` pulses.

6.3 Covariance accumulator
--------------------------

The accumulator forms the 25 real terms of z z\ :sup:`H` (five diagonal powers
and ten complex cross terms) with pipelined multipliers, scales each to 24 bits
and adds it with saturation to the gate's record. The record is two 320-bit
rows, row 0 in bank 0 and row 1 in bank 1.

The accumulator counts phases from the cycle of ``z_valid``. Phase k is k + 1
cycles after that cycle. The accumulator presents the read of row 0 in phase 6
and the read of row 1 in phase 7. The store registers each request at the end
of its cycle, and the macro reads or writes at the edge that ends the next
cycle. The read register takes the macro output one edge later, through a bank
select that follows the bank of the last read. A row is therefore added three
cycles after its read is presented, straight from the store's read register.
The write data register takes the sums at the end of the add, and the write is
presented in the next cycle. The cycles of one record are given below.

===== ========================================= =========================================
Phase Row 0 (bank 0)                            Row 1 (bank 1)
===== ========================================= =========================================
6     read presented
7     macro read at the end of the cycle        read presented
8     macro output through the bank select      macro read at the end of the cycle
9     row on the read register, add and         macro output through the bank select
      saturate
10    write of the sums presented               row on the read register, add and
                                                saturate
11    macro write at the end of the cycle       write of the sums presented
12                                              macro write at the end of the cycle,
                                                record complete
===== ========================================= =========================================

The store traffic of a record takes the seven cycles from phase 6 to phase 12.
The next z comes at least 8 cycles later, so its row 0 read follows the row 1
write of the record before.

A term that saturates, in the scaling or in the add, sets the flag bit of its
row. The flags stay set for the rest of the dwell.

6.4 Dwell sequencer
-------------------

The drain sequencer has the states RESET_WAIT, IDLE, OPEN, FLUSH, DRAIN and
OUTPUT. RESET_WAIT follows a core reset and lasts until both stores have been
swept and ``cfg_valid`` is high. In IDLE an accepted dwell_start moves to OPEN.
In OPEN a dwell_end moves to FLUSH, which waits until the demodulator and the
accumulator pipelines are empty. DRAIN hands the gates to the engines, and
OUTPUT waits until the last beat of the profile has left. A commit is taken only
in RESET_WAIT and IDLE, so one profile never mixes two configurations.

6.5 Drain
---------

The drain handles gates 0 to ``cfg_gate_count`` - 1 in ascending order and
hands gate g to engine g mod NUM_ENGINES. It fetches each gate before its
engine is ready. It presents a read of row 0, a read of row 1 and a zero write
of both rows in three consecutive cycles. The gate is armed three cycles after
the zero write is presented, with row 0 on the store's read registers and row
1 on the outputs of the bank 1 macros. The gate waits in this state until its engine
raises ``load_ready``. The row 0 beat goes out on the drain bus in that same
cycle, with a load enable formed from ``load_ready``, and the row 1 beat
follows in the next cycle, so the engine loads row 0 one edge after it becomes
ready. One gate waits at a time.

The store's bank select follows the bank of the last read (section 6.3), so
after the two reads the read registers take row 1 (cycle 5 below). The drain
therefore drives the store's input ``drain_view`` for two cycles.
``drain_view`` points the bank select at one bank without a macro access, so
the read registers take a row that the macro still shows. A macro output
changes only at a read, so the zero write leaves both rows on the outputs.
``drain_view`` = 01 in cycle 4 turns the select to bank 0, and the read
registers take row 0 again at the end of cycle 5. ``drain_view`` = 10 in cycle
5 turns the select back to bank 1 for the row 1 beat. ``drain_hold`` is high
while the gate is armed and not sent, so it can rise from cycle 6 on. It keeps
row 0 on the read registers until the send. In the cycle of the send it is
low, so the read registers take row 1 from bank 1 at the end of that cycle.

The cycles of one gate are given below, counted from the cycle in which the
drain starts the fetch (sequencer in DRAIN, gates left, no gate in fetch and
none armed). The request columns are the drain's store inputs in the cycle,
and ``drain_addr`` holds the gate from cycle 1 on. A macro reads or writes at
the edge that ends the cycle in which its access is listed. The bank select
and the read registers are given where they belong to the gate.

========= ============== ========== =========== ========== ========== ====================== =========== ============== ==================
Cycle     Step           drain_bank drain_write drain_view drain_hold Macro access           Bank select Read registers Drain bus
========= ============== ========== =========== ========== ========== ====================== =========== ============== ==================
0         fetch start    00         0           00         0
1         read row 0     01         0           00         0
2         read row 1     10         0           00         0          bank 0 reads row 0
3         clear          11         1           00         0          bank 1 reads row 1     bank 0
4         view bank 0    00         0           01         0          both banks write zero  bank 1      row 0
5         view bank 1    00         0           10         0                                 bank 0      row 1
6 to c-1  armed, wait    00         0           00         1                                 bank 1      row 0
c         send           00         0           00         0                                 bank 1      row 0          row 0, load enable
c+1       row 1 beat     00         0           00         0                                 bank 1      row 1          row 1, load enable
========= ============== ========== =========== ========== ========== ====================== =========== ============== ==================

The send comes in the first cycle c from cycle 6 on in which the engine's
``load_ready`` is high. If the engine is ready in cycle 6, c is 6 and
``drain_hold`` stays low. While gates are left, cycle c + 1 is cycle 0 of the
next fetch. The last macro access of a gate is its zero write at the end of
cycle 4, so none of its requests is still in the store when it is sent.

The first gate of a drain therefore leaves the store six cycles after the
sequencer enters DRAIN, and the store serves at most one gate every 7 cycles,
far more than the one gate per 31 cycles that three engines take. An engine
must drop ``load_ready`` before its next gate is armed, at the earliest seven
cycles after its row 0 beat. The engine drops it at the edge that takes row 0.

6.6 Engine schedule
-------------------

The inversion of a 5x5 matrix does not fit the 40 cycles that a serial schedule
would leave beside a 48-height scan. Each engine therefore scans gate i while
gate i+1 is loaded and inverted. The diagonal sums of gate i are held in their
own registers, so the inversion of the next gate can overwrite the matrix. An
engine accepts a new gate at least every 93 cycles. The drain sends row 0 in
the first cycle of ``load_ready`` (section 6.5), so the gate period below is
the engine's alone. The budget of one gate is given below.

========================================== ============== =====================
Step                                       Cycles         Runs alongside
========================================== ============== =====================
load (two beats)                           2              scan of previous gate
Hermitian build, trace, loading, scaling   4              scan of previous gate
sweep, five pivots                         at most 83     scan of previous gate
diagonal sums into their registers         4
gate period (load to next load)            at most 93
scan, 48 heights at one a cycle            48             next gate's load and
                                                          sweep
scan pipeline to the last power word       at most 10
packet burst to the profile port           12
========================================== ============== =====================

Each engine collects the 12 beats of a gate in a one-packet buffer and sends
them as one burst, because AXI4-Stream packets cannot interleave on one port.
The profile output grants the engine that holds the next gate in order. Three
engines produce 36 beats per 93 cycles, so the port is loaded below one half.

A scan takes the phases of the scan phase unit (section 5) as they come. It
starts at whichever height the unit presents next and issues 48 consecutive
heights, wrapping from 47 to 0, so it never waits for the round. The pipeline
row above counts the cut of the diagonal sums (1 to 5 cycles) and the 5 stages
from an issued height to its power word. The packet buffer writes every power
word at the place of its height, so the packet is complete after 48 words
whatever the first height, and the burst reads it beat by beat in height order.
Besides the engine clock gate of section 4.4, each of the 48 words of the
buffer has a ``rim_clock_gate`` of its own, enabled only in the cycle of its
write, and the scan's held diagonal sums have one that is enabled to load and
to shift them. Their data flops therefore need no hold multiplexers. The test
enable of these gates is ``scan_en``.

7 Profile throughput
====================

The figure of merit is profile_cycles, the number of cycles from the cycle in
which dwell_end is high at the pin to the handshake of the last beat of the
profile, with ``prof_tready`` held high and 256 gates. The target is 8,300
cycles with three engines.

With N engines, engine 0 takes the last of its ceil(256 / N) gates after
ceil(256 / N) - 1 full periods, and the profile ends when that gate is scanned
and sent. The estimate from the budgets of section 6.6 is derived below for
three engines.

=============================================================== ==========
Item                                                            Cycles
=============================================================== ==========
dwell_end port register and sequencer                           2
flush of the demodulator and accumulator pipelines (allowance)  32
first gate read and sent to engine 0                            6
85 further gates on engine 0 at 93 cycles                       7,905
load, build, sweep and diagonal sums of gate 255                93
scan of gate 255 and its pipeline                               72
packet burst and register slice                                 14
total                                                           8,124
=============================================================== ==========

The estimate leaves 176 cycles against 8,300. The same sum gives about 6,130
cycles with four engines, 12,030 with two and 23,930 with one. The measured
figure is printed by the testbench's sustained workload run (test=workload) as
``FIGURE profile_cycles``. With the drain of section 6.5 the workload run gave
23,908 cycles with one engine, 12,018 with two and 8,098 with three (runs
R31), on the arithmetic of release 1.0. Release 1.1 gives 8,094 cycles with
three engines (runs R34).

8 Arithmetic
============

This section defines every value that the block computes, bit for bit. The
reference model (``model/rim_model.py``) implements this section, and the RTL
must match it exactly.

All values are integers. ``x >> n`` is an arithmetic shift right, which rounds
towards minus infinity. ``sat(w, x)`` clamps x to the range -2^(w-1) to
2^(w-1) - 1. ``bit_length(x)`` is the number of bits of a positive x without
leading zeros. Phases are 16-bit unsigned fractions of a turn. The formats of
the stages are listed below.

======================== ======= ============================== ===================================
Value                    Bits    Format                         Rounding and limits
======================== ======= ============================== ===================================
sample I, Q              16      signed                         as received
cosine c, sine s         16      signed Q14 (16384 = 1.0)       table, section 8.1
rotated ri, rq           18      signed, sample LSB             +8192 then >> 14 (half up)
coherent sum             24      signed, sample LSB             saturating add
covariance term          24      signed, 2^16 x sample LSB^2    +32768 then >> 16, saturate, flag
record term R_t          24      signed                         saturating add, flag
trace, A_kk              27      unsigned                       exact
loading delta            27      unsigned                       20-bit trace, ceiling, at least 1
engine matrix a, W       20      signed Q7.13                   shift, floor, saturate
reciprocal y             12      unsigned, about 2^23 / m       floor
pivot reciprocal r       20      signed Q7.13                   floor, saturate
diagonal sums S0, S_d    23      signed Q7.13                   exact
scan sums                16      signed, shared shift g         floor
scan cosine, sine        12      signed Q10 (1024 = 1.0)        interpolated, half up
denominator D            21      signed                         floor, at least 1
power word               16      5-bit exponent, 11-bit         truncated mantissa, clamped
                                 mantissa
======================== ======= ============================== ===================================

The engine's formats are the narrowest that keep the powers of the measured
records within half of their accuracy bound (section 8.11).

8.1 Cosine and sine
-------------------

The table and the lookup are::

    SIN[k] = floor(16384 * sin(2*pi*k/1024) + 0.5)      k = 0 .. 256, SIN[256] = 16384
    idx = phase >> 6          (10 bits)
    q   = idx >> 8
    j   = idx & 255
    q = 0:  s =  SIN[j],        c =  SIN[256 - j]
    q = 1:  s =  SIN[256 - j],  c = -SIN[j]
    q = 2:  s = -SIN[j],        c = -SIN[256 - j]
    q = 3:  s = -SIN[256 - j],  c =  SIN[j]

``rim_sincos`` has one register stage from phase to (c, s).

8.2 Rotation and coherent sums
------------------------------

The rotation removes the phase offset of the sample's carrier c::

    (c, s) = sincos(PHASE_c)
    ri = (I*c + Q*s + 8192) >> 14
    rq = (Q*c - I*s + 8192) >> 14

The sums of I and Q are kept separately. The first pulse of a coherent interval
sets ``sum = r``, and every later pulse sets ``sum = sat(24, sum + r)``.
Within one interval 64 pulses of at most 2^16 cannot clamp. A row is zero at
the start of a dwell and after its vector completes, so a sum whose first pulse
is missed starts from zero. Only a gate whose vector never completes in the
dwell keeps adding across intervals, and can clamp.

8.3 Covariance terms
--------------------

z holds five complex sums z_k = (I_k, Q_k). The scaling of a product and the
25 terms are::

    scale(p) = sat(24, (p + 32768) >> 16)                flag if it clamps
    term k         = scale(I_k*I_k + Q_k*Q_k)            k = 0 .. 4
    term 5 + 2p    = scale(I_m*I_n + Q_m*Q_n)            real part of z_m conj(z_n)
    term 6 + 2p    = scale(Q_m*I_n - I_m*Q_n)            imaginary part

The pairs (m, n) are numbered p = 0 to 9 in the order (0,1), (0,2), (0,3),
(0,4), (1,2), (1,3), (1,4), (2,3), (2,4), (3,4). Each term is accumulated as::

    R_t = sat(24, R_t + term_t)                          flag if it clamps

The flag of row 0 is the OR of the flags of terms 0 to 12 over the dwell, and
the flag of row 1 that of terms 13 to 24. Because terms clamp independently,
a flagged record need not be positive semidefinite, so the powers of a flagged
gate are replaced (section 8.9).

8.4 Loading and normalisation
-----------------------------

The engine builds the Hermitian matrix A from the record::

    R_kk = term k                                        k = 0 .. 4
    R_mn = (term 5+2p) + j (term 6+2p)                   m < n, pair p
    trace = R_00 + R_11 + R_22 + R_33 + R_44
    Lf    = max(LOADING, 4096)
    c     = max(0, bit_length(trace) - 20)
    delta = ((trace >> c) * Lf + 2^(16-c) - 1) >> (16 - c);  if delta < 1: delta = 1
    A_kk  = R_kk + delta                                 27 bits
    A_mn  = R_mn
    M  = max_k A_kk                                      M >= 1
    kM = bit_length(M) - 1
    e  = 22 - kM                                         -4 .. 22
    a  = sat(20, shift(x, 12 - kM))                      for every real component x of A

Here ``shift(x, n)`` is ``x << n`` for n >= 0 and ``x >> -n`` for n < 0. The
components are the diagonal and the real and imaginary parts of the upper
triangle. The result is in Q7.13, 20-bit signed with real value a / 2^13, and
the largest diagonal lies in [0.5, 1). Here ``bit_length(0)`` is 0. The trace
is cut to 20 bits so that the loading product fits the 21 x 20-bit operands of
a sweep multiplier as an unsigned 20 x 16-bit product. The cut changes delta by
less than one part in 2^19, far below the matrix's 13 fraction bits. The
product is rounded up, so that delta is never below trace * Lf / 2^16 and the
loaded matrix's condition number stays below 1 + 2^16 / Lf for the smallest
records too.

The largest diagonal M is at most trace + delta, so delta is at least
M * Lf / (2^16 + Lf), and after normalisation M lies in [0.5, 1). A loaded
matrix with no eigenvalue below delta therefore has an inverse whose entries
are at most 2 (2^16 + Lf) / Lf = 34 in Q7.13 for Lf = 4096, about half the
word's range of 64. Records whose loaded matrix has an eigenvalue between
delta / 2 and delta (term rounding of very small records) keep that half as
margin. At LOADING 2048 the bound is 66 and one-carrier records clamp, so
values below 4096 act as 4096 (interface specification, section on
registers). The register reads back the value written.

8.5 Reciprocal core
-------------------

``recip(x)`` for an integer x >= 1 returns (y, k)::

    k  = bit_length(x) - 1
    m  = shift(x, 11 - k)                                            m in [2^11, 2^12)
    i  = (m >> 4) & 127
    T[i] = floor(2^20 / (257 + 2*i) + 0.5)                           i = 0 .. 127
    y0 = T[i]
    t  = (2^24 - m*y0) >> 11
    y  = (y0 * t) >> 12

T[i] is round(2^19 / (128 + i + 0.5)), so y0 and y approximate 2^23 / m. For
every one of the 2^11 mantissas, y lies in [2^11, 2^12), t in 13 bits and
m * y0 below 2^24, and the relative error of y is below 2^-10.4. The sweep and
the scan use the same core.

8.6 Pivot reciprocal
--------------------

For a Q7.13 pivot d::

    if d <= 0: d = 1
    (y, k) = recip(d)
    n = 14 - k
    r = sat(20, y << n)   if n >= 0,   y >> -n   otherwise

8.7 Sweep
---------

The matrix is held as its upper triangle, a[i][i] real and a[i][j] complex for
i < j. The products and differences are::

    mul(x, y) = sat(20, (x*y + 4096) >> 13)
    sub(x, y) = sat(20, x - y)

Pivots k = 0, 1, 2, 3, 4 are swept in order. For every i other than k, u_i is
a[i][k] if i < k and conj(a[k][i]) if i > k. All u_i and b_i of a pivot are
taken from the values before that pivot's updates::

    d = a[k][k];  if d <= 0: d = 1
    r = recipq(d)
    b_i = (mul(Re u_i, r), mul(Im u_i, r))                              i != k
    for i <= j, both != k:
      i == j:  a[i][i]    = sub(a[i][i],    sat(20, mul(Re b_i, Re u_i) + mul(Im b_i, Im u_i)))
      i <  j:  Re a[i][j] = sub(Re a[i][j], sat(20, mul(Re b_i, Re u_j) + mul(Im b_i, Im u_j)))
               p          = sat(20, mul(Im b_i, Re u_j) - mul(Re b_i, Im u_j))
               Im a[i][j] = -sub(p, Im a[i][j])     if i < k < j
               Im a[i][j] = sub(Im a[i][j], p)      otherwise
    a[i][k] = b_i         for i < k
    a[k][i] = conj(b_i)   for i > k
    a[k][k] = -r

An entry a[i][j] with i < j is held as its conjugate from pivot i, which
writes it as conj(b_j), until pivot j, which replaces it with b_i. Its
imaginary part then lies in -2^19 + 1 to 2^19, is held negated so that it
fits the 20-bit word, and every update between the two pivots clamps the
conjugate, as the case i < k < j above shows. An
imaginary part of b_j clamped to -2^19 is therefore held as exactly 2^19, and
u of the same entry at a later pivot takes that value unchanged.

After the fifth pivot the matrix W equals -A^-1 in Q7.13. The clamps guard
the word against records far from positive semidefinite, such as a flagged
record, whose powers are replaced anyway.

8.8 Diagonal sums
-----------------

The sums are 23-bit signed::

    S0  = -(W[0][0] + W[1][1] + W[2][2] + W[3][3] + W[4][4])
    S_d = -(W[0][d] + W[1][d+1] + ... + W[4-d][4])                   d = 1 .. 4, complex

8.9 Scan and power word
-----------------------

The nine diagonal-sum values are first cut to 16-bit mantissas with one
shared shift g, so that the eight scan products are 16 x 12 bits::

    B = max over v in {S0, Re S_1, Im S_1, ..., Re S_4, Im S_4} of
        bit_length(v)  if v >= 0,   bit_length(~v)  otherwise
    g = max(0, B - 15)
    v = v >> g                                                    for all nine

The scan cosine and sine are the table of section 8.1 interpolated to the full
16-bit phase and rounded to Q10. The table's 10-bit index alone would move the
steering phase by up to 1/1024 of a turn, which near a sharp Capon peak costs
far more than the accuracy bound::

    (c0, s0) = sincos(phi)                                        section 8.1, Q14
    f  = phi & 63
    q  = 201 * f                                                  2*pi*f / 2^16 in units of 2^-21 rad
    cs(phi) = ((c0 << 11) - (s0 >> 10)*q + 2^14) >> 15            Q10
    sn(phi) = ((s0 << 11) + (c0 >> 10)*q + 2^14) >> 15            Q10

For heights h = 0 to 47, with carrier index m as the steering phase
exp(j m theta), and S0 and S_d now the 16-bit values::

    theta = (SCAN_START + h * SCAN_STEP) mod 2^16
    c_d = cs((d * theta) mod 2^16),  s_d = sn((d * theta) mod 2^16)  d = 1 .. 4
    T = sum over d = 1 .. 4 of (Re S_d * c_d - Im S_d * s_d)
    D = ((S0 << 10) + 2*T) >> 10;  if D < 1: D = 1
    (y, k) = recip(D)
    E = 35 - e - k - g
    power = 0                                  if E < 0
            0xFFFF                             if E > 31
            (E << 11) | (y & 0x7FF)            otherwise

D is the Capon denominator of the normalised matrix, and power approximates
1 / D scaled back by e. A gate whose record has either flag set gives 0xFFFF at
all 48 heights, and its saturation has set the sticky SATURATED status bit
during the dwell.

8.10 Power word and packet
--------------------------

A power word is a 16-bit floating value in units of one LSB of a covariance
term. The top five bits are the exponent E and the low eleven the mantissa f::

    value = (1 + f / 2048) * 2^E

0x0000 means below one LSB. 0xFFFF means overflow or a saturated gate, and is
never read as the largest finite value. The two codes also cover the values
that would be written as E = 0 with f = 0 (1 to 1 + 1/2048) and as E = 31
with f = 0x7FF, which are read as their limits. Gate g's packet has 12 beats, beat b
holds heights 4b to 4b+3, and height 4b+i lies in bits 16i+15 to 16i.

8.11 Accuracy
-------------

The profile is used as power in dB, where the radar's power products are
resolved to 0.1 dB. An arithmetic error below that step does not change what
is read from the profile. The 11-bit mantissa resolves 0.0021 dB, so its
truncation (at most 0.0042 dB) takes under a twentieth of such a step. The
requirement is therefore set at 0.1 dB. The formats of the table above are the
narrowest whose worst error over the records that the measurement draws stays
at or below 0.05 dB.

The reference power at height h is::

    P_h = 1 / (v^H (R + delta I)^-1 v),   v_m = exp(j m theta_h),   m = 0 .. 4
    theta_h = 2 pi ((SCAN_START + h * SCAN_STEP) mod 2^16) / 2^16

evaluated in double precision, with R the record's 25 terms and delta the
loading of section 8.4. The requirement is listed below.

=============================== ===============================================
Item                            Requirement
=============================== ===============================================
error of a power word           ``|10 log10(value / P_h)|`` at most 0.1 dB
LOADING                         every value (values below 4096 act as 4096)
records                         unflagged, loaded matrix with no eigenvalue
                                below delta / 2
heights                         P_h in [1, 2^32); beyond, the word is 0x0000
                                or 0xFFFF, or lies within 0.1 dB of the
                                nearer limit, and a limit word counts its
                                distance to that limit in dB
=============================== ===============================================

The eigenvalue condition excludes only records so small that the rounding of
their terms has moved an eigenvalue of R by half the loading. The relative
error of D grows with the loaded matrix's condition number, which the loading
bounds to about 1 + 2^16 / Lf, so the worst cases lie at the smallest effective
loading. ``model/accuracy.py`` measures the model against this requirement
over random records, directed worst cases (one carrier alone at every trace, a
record at the edge of the domain, and a record at the condition limit) and the
bench cases (runs R28). A record outside the domain gets the words that the
formulas give, which need not approach its Capon power. The loading floor bounds the Capon nulls to about
10 log10(1 + 2^16 / 4096) = 12.3 dB below the largest power of a gate.

Over the records that the measurement draws, the worst error is 0.048 dB (runs
R28). The worst error known is 0.067 dB, on a single-layer record that the
measurement did not draw, so the margin left to the requirement is 0.033 dB.
The record is given below. Its loaded matrix has its smallest eigenvalue at
118.8 against a loading delta of 120, so it lies in the domain.

=============== ===========================================================
Item            Value
=============== ===========================================================
registers       GATE_COUNT 1, COH_LEN 1, PHASE0 to PHASE4 0, LOADING 4096,
                SCAN_START 62251, SCAN_STEP 1
samples         one per carrier at pulse 0, (I, Q) = (5000, 0),
                (4758, -1538), (4054, -2927), (2957, -4032) and
                (1574, -4746) for carriers 0 to 4
worst height    19, word 0x44DE (411.75) from the reference model against a
                Capon power of 405.448, 0.067 dB
=============== ===========================================================

9 Memory plan
=============

The store uses one macro shape, RM_IHPSG13_1P_256x64_c2_bm_bist. The kit's LEF
gives 784.48 x 118.78 um, which is 0.0932 mm2 a macro. The covariance
previously held in five 512x64 macros, a shape that is no longer released,
goes into ten 256x64 macros. The plan is given below. Bits used include the
saturation flag of each covariance row.

=================== ======= ===== =========================================== ========== ========== ========
Logical array       Shape   Count Organisation                                Bits used  Bits held  mm2
=================== ======= ===== =========================================== ========== ========== ========
demodulator store   256x64  4     address = gate, carrier c I sum at bits     61,440     65,536     0.373
                                  48c+23 to 48c, Q sum at 48c+47 to
                                  48c+24, 240 of 256 bits
covariance bank 0   256x64  5     address = gate, record row 0, terms 0 to    80,128     81,920     0.466
                                  12 at bits 24t+23 to 24t, flag at bit 312,
                                  313 of 320 bits
covariance bank 1   256x64  5     address = gate, record row 1, terms 13 to   73,984     81,920     0.466
                                  24 at bits 24(t-13)+23 to 24(t-13), flag
                                  at bit 288, 289 of 320 bits
total                       14                                                215,552    229,376    1.305
=================== ======= ===== =========================================== ========== ========== ========

Macro m of the demodulator store holds row bits 64m+63 to 64m. Macro k of
covariance bank b holds bits 64k+63 to 64k of row b, so macros k of both banks
form bit slice k. 256x64 is chosen over 512x32 because its read access at the
slow corner is 5.18 ns against 6.41 ns (kit Liberty, 10 fF load), which gives
the one-cycle bank read 1.2 ns more room for select and wire. Every write is a
full word, so the bit-mask inputs are tied high. A_DLY is tied high and the
BIST inputs are tied inactive.

10 Floorplan
============

10.1 Outline and utilization
----------------------------

The outline is frozen at 2,900 x 1,760 um (5,104,000 um2), with the core
10 um inside the die. Utilization is the standard-cell area divided by the core
area outside the bounding boxes of the macro pairs. A pair's box includes both
macros, their channel and a 10 um halo (804.48 x 337.56 um, 0.272 mm2), and is
clipped to the core. The channels are counted out because they are reserved
for their pair's slice logic and routing.

The frozen outline follows from the routed standard-cell area of the
two-engine trial of runs R15, 2.070 mm2, at the 66% start value. That needs
3.136 mm2 of core outside the seven pair boxes (1.878 mm2 inside the core), so
5.015 mm2 of core. The macro column fixes the core height at 1,740 um, which
gives a core width of 2,882 um and a die of 2,900 x 1,760 um (1.65:1). The
first outline of 2,820 x 1,760 um gave 47% with one engine (runs R5), and the
trial at 2,960 um gave 64.3% with two (runs R15).

With three engines of at most 0.42 mm2 of cells each, scan flops included,
and about 0.62 mm2 for the rest of the block, the cells take about 1.88 mm2,
which is 60% by this definition. The three-engine layout of release 1.1 places
2.037 mm2 of cells, 65.1% (runs R29). The frozen RTL of release 1.0 with three
engines placed at 86.4% (runs R27).

10.2 Macro pairs and regions
----------------------------

Macros are placed in facing pairs. The lower macro is mirrored so that its pins
lie on its top edge, an 80 um channel follows, and the upper macro is unmirrored
with its pins on its bottom edge. A pair measures 784.48 x 317.56 um. Each
channel holds its pair's bank select, read registers and write-data drivers,
and opens at both ends. The channels carry no placement blockage: a soft
blockage over the whole channel pushed the select and read registers out of
it and the bank read failed by 1.18 ns (runs R4), so the timing-driven placer
keeps the slice logic at the pins instead. The regions are listed below from
west to east.

=================== ================ ===========================================================
Region              x (um)           Contents
=================== ================ ===========================================================
west edge           10 to 328        demodulator store, two pairs turned by 90 degrees at y 10 to
                                     794 and 966 to 1,750, channels running north to south
pin gap             10 to 328        y 794 to 966, where the sample and strobe pins enter
west logic          340 to 690       sample input, demodulator, covariance accumulator against
                                     the column, ring node and crossing at the north edge
covariance column   700 to 1,485     five pairs at y 46 to 1,714 with 20 um between pairs, slice
                                     k = bank 0 macro k below and bank 1 macro k above, channels
                                     running east to west
east logic          1,495 to 2,890   drain bus along the column, the engines, from three
                                     engines on in regions against the east edge with the rest
                                     of the block's logic and the shared scan phase unit along
                                     the column (section 10.3), profile output placed freely
=================== ================ ===========================================================

The SRAM wrappers of each store sit in their pairs' channels. The strips
between the column's ends and the core edge are blocked for cells and left to
the wires that round the column, because slice logic placed there overflowed
global routing at the column's corners (runs R11).

10.3 Engine regions
-------------------

With three or more engines, each engine is placed in a region of its own.
With one or two engines the block is placed without regions, as the frozen
layout of runs R16 was. A region holds the registers named under its engine
(``g_engine[N].``) and every logic cell whose fan-out reaches that engine's
registers alone. The regions fence these cells during global placement only.
They are removed before legalization, repair and the clock tree, because the
legalizer clears every other cell out of a region and the tree builder places
no buffer in one. Every engine register must then lie within 10 um of its
region.

Each region runs at the block's mean placement density, which is the cell
area over the free row area. Rows under the macro halos, the channels and
the strips at the column's ends are not free. The regions are derived as
listed below, with engine 0 in the north.

=================== ============================================ ===========================================
Region              Position                                     Size
=================== ============================================ ===========================================
engine n            against the east edge, bands from north to   band height = core height x engine n area
                    south in engine order                        / all engines' area, width = engine n area
                                                                 / (mean density x band height)
packet buffer n     the west end of engine n's band              width = band width x packet buffer n area
                                                                 / engine n area
along the column    from the column's east halo (x 1,495) to     what the engines leave, at least the
                    the engine regions                           drain's cell area at the mean density
=================== ============================================ ===========================================

The engines stand against the east edge, so that the logic that the west of
the column cannot hold at the mean density lies along the column, beside the
channel mouths it is wired to. The drain bus and the shared scan phase unit's
outputs cross that strip to each engine. Engine regions against the column
pushed that logic to the east edge, 2 mm from the rest of its unit (runs R27).
The profile output may be given a box at the east edge between its pins
(``FLOW_PROFILE_BOX``), but with three engines the box gathered the three
packet buses into 150 um and global routing overflowed beside it by 21,685
tracks, against 1,462 without it (runs R29). Its cells are therefore placed
freely.

Each engine's packet buffer (``g_engine[N].u_engine.u_buffer.``) has a region
of its own at the west end of the engine's band, next to the profile output
that reads it. Engine n's area above counts its packet buffer. Without these
regions the placer put the three packet buffers of the 1.2 netlist against
the east edge, and their 64-bit output buses overflowed global routing by
97,000 tracks in the engines' west halves (runs R37).

The regions of the release 1.2 layout are listed below (runs R37). An
engine's cells are those of its two regions. Release 1.1 had 0.4196, 0.4200
and 0.4227 mm2 (runs R29).

=================== ========================== ============= ================
Region              Box (um)                   Cells (mm2)   Density
=================== ========================== ============= ================
packet buffer 0     1,728 to 1,874 x 1,168     0.0529        0.625
                    to 1,746
engine 0            1,874 to 2,890 x 1,168     0.3664        0.624
                    to 1,746
packet buffer 1     1,730 to 1,877 x 590 to    0.0529        0.625
                    1,168
engine 1            1,877 to 2,890 x 590 to    0.3655        0.624
                    1,168
packet buffer 2     1,724 to 1,871 x 11 to     0.0529        0.625
                    590
engine 2            1,871 to 2,890 x 11 to     0.3679        0.624
                    590
along the column    1,495 to 1,724             0.0037 drain  0.590 outside
                                                             the regions
=================== ========================== ============= ================

10.4 Channels and crossings of the column
-----------------------------------------

Signals cross the covariance column east to west on Metal5 over the macros and
on Metal3 and Metal5 in the channels. Nothing crosses it north to south. The
channels carry only the drain bus (320 bits, registered at both ends) and the
accumulator traffic (64 read and 64 write bits per slice). That is about 150
nets at each channel mouth, against 190 Metal3 tracks in 80 um. The demodulator
pairs' traffic leaves their channels on Metal5 over the eastern macro of each
pair (about 1,860 tracks a pair) and through the pin gap.

10.5 Pins
---------

Pins are placed by script from the port lists. Samples and strobes enter on the
west edge in the pin gap, the profile stream leaves on the east edge at its
centre, the ring ports and ``ring_clk`` and ``ring_rst_n`` are on the north
edge, and ``clk``, ``rst_n`` and the scan ports are on the south edge.

10.6 Clock tree
---------------

``clk`` feeds the registers, the SRAM clock pins, the clock gate of each
engine and the clock gates of section 11.4. The SRAM clock pins are tapped about 0.4 ns ahead of the register leaves
so that the macros' input hold (1.05 ns slow, 0.41 ns fast) is met mostly by
the tap, with hold buffers for the rest. ``ring_clk`` has its own small tree in
the north of the west logic.

The tree builder would put the SRAMs on a macro tree of their own, so their
clock pins are taken off ``clk`` while the tree is built. Each is then joined
to the tree net above the leaf buffer nearest to it whose arrival at the slow
corner lies closest to 0.4 ns ahead of the mean register leaf, among the nets
that stay within the fanout limit of 8. Runs R12 measured an advance of
0.37 ns at the slow corner and 0.15 ns at the fast one on the routed block.

Each clock gate of section 11.4 is placed by the placer among the registers
it drives, and the tree builder gives it a branch of its own, balanced against
the free registers. The SRAM taps are chosen among the leaf buffers of the
free clock only, so that no macro is clocked behind a gate, and the tap
target is the mean arrival of the free register leaves.

11 Power
========

11.1 Grid
---------

Signals use Metal1 to Metal5. The grid consists of Metal1 rails, Metal5
horizontal straps and TopMetal1 vertical straps, which are the block's supply
pins. TopMetal2 is left to the chip. The Metal4 supply pins of the covariance
macros (VDD!, VDDARRAY! and VSS!) run north to south and are crossed by the
Metal5 straps of a macro grid. The demodulator macros are turned, so their
Metal4 supply pins run east to west, parallel to Metal5. They are fed from the
TopMetal1 straps through stacked vias down to Metal4, and Metal5 over them is
kept free of straps for signals.

11.2 Static IR drop and workload windows
----------------------------------------

Static IR drop must be at most 3% of the supply on each rail. The block is fed
at the points where the chip's TopMetal2 straps cross its TopMetal1 straps, at
the pitch given in the Elbert-RIM integration notes. The analysis takes the
VDD straps at y = 50 + 100k um and the VSS straps at y = 100 + 100k um, and a
feed point on every TopMetal1 strap of the same net that each one crosses.

The sustained workload run of the testbench gives the activity. It uses
GATE_COUNT 256 and COH_LEN 1, so that the accumulator runs at its highest rate,
with a sample in every 8-cycle slot, dwells of at least 51,200 cycles (five
pulses of each carrier at every gate) and ``prof_tready`` held high.

The workload has two phases of very different activity. During accumulation
the engines are idle with their clocks stopped, and during the drain they run
at full rate while the demodulator and accumulator are idle. The engines hold
most of the cells, and a dwell is far longer than a drain (51,200 cycles
against about 8,300), so the average over a whole run would hide the drain's
drop. The analysis is therefore made on two windows of the run, separately:

* accumulation, from an accepted dwell_start to the following dwell_end;
* drain, from dwell_end to the last beat of the profile.

The 3% limit applies to each window, and the two are never averaged.

11.3 Power by unit and targets
------------------------------

Power is judged at the typical corner on the routed block, with the activity
of the sustained workload in each of the two windows of section 11.2. Runs R36
measured release 1.1 and grouped the result by unit. The figures below are
in mW.

=====================  ============  =======  ===========================================
Unit                   Accumulation  Drain    Work in the window
=====================  ============  =======  ===========================================
engines 0 to 2         2.6           67.5     none in accumulation, full rate in drain
clock network          8.8           20.2     trunk 8.09 mW in both windows
accumulator            11.6          9.7      one record update every 40 cycles, none
store slices           4.5           4.6      two reads and two writes every 40 cycles
demodulator            3.7           3.5      one sample every 8 cycles, none in drain
demodulator store      3.4           1.4      one read and one write every 8 cycles
scan phase unit        4.8           4.9      none in accumulation, phases for the scans
other units            2.7           3.5      ring, crossings, sample input, drain, output
total                  42.1          115.1
=====================  ============  =======  ===========================================

Most of the accumulation window is avoidable. About 3,800 registers of the
accumulator, the store slices, the demodulator, its store, the sample input
and the scan phase unit are clocked in every cycle but loaded in at most one
cycle in 8 (the accumulator in 13 cycles in 40). Their registers draw 21.0 mW
and the trunk that clocks them most of 8.1 mW. A clocked flop that holds its
value draws 3 to 5 uW, and one behind a closed gate 0.09 uW. Clocking each
register bank only in the cycles that load it saves about 14 mW of register
power and about 4.5 mW of the trunk. Holding the scan phase unit's outputs
while no engine can take them saves about 1 mW of its logic. The SRAM pins
are already held between accesses, and the accumulator's operands are zero
between records, so neither needs isolation. Nothing in the engines is to be
recovered during accumulation, since their 7,779 flops already wait behind
their gates.

The avoidable power is therefore about 19 mW, or 45% of the accumulation
window. The target keeps a margin of a quarter of that for the clock gates'
own cells and branches and for loads that the estimate missed: the
accumulation window must be at most 28 mW. In the drain the accumulator, the
demodulator, its store and the sample input are idle, and the same gates stop
about 15 mW of their clocks. The drain window must be at most 110 mW, and
never above release 1.1's 115.1 mW. Both are judged by sign-off's power check
on the routed block, with the profile bit-exact.

11.4 Clock gates of the idle units
----------------------------------

Release 1.2 clocks each wide register bank only in the cycles that load it.
Every bank below sits behind its own ``rim_clock_gate`` (the kit's
``sg13g2_slgcp_1``), whose test enable is ``scan_en``, so every gate is open in
scan shift and its registers stay on their chains. A gate's enable is formed on
``clk`` from registers, and a high enable in a cycle gives one edge at the end
of that cycle, exactly as a load enable did. Most enables come from the unit's
own registers. Those of the store slices' gates come from the bank requests of
the accumulator and the drain, and that of the scan phase pipeline from the
drain's state. Banks that were loaded in every cycle get a window that covers
each cycle whose load is read later. Counters, valid pipelines, the port
registers of the sample input and banks under about 16 flops stay on the free
clock. A few control flops that load with a bank share its gate: the output
valid, last and done flags of the profile slice, the first, live, complete and
row clear flags of the demodulator, and the RMW gate number of the accumulator.
The gates are listed below.

===========================  ===============================  =======================================  =====
Gate                         Enable                           Registers                                Flops
===========================  ===============================  =======================================  =====
``u_smp`` sample             sample accepted                  accepted sample                          43
``u_demod`` live             ``s_valid`` or accepted          live bit of each row                     256
                             ``dwell_start``
``u_demod`` sample           ``s_valid``                      sample, gate, carrier, phase             62
``u_demod`` sincos           stage 1 valid                    carrier cosine and sine                  32
``u_demod`` product          stage 2 valid                    eight partial products                   196
``u_demod`` rotate           stage 3 valid                    rotated sample, old sums                 84
``u_demod`` row              stage 4 valid                    coherent row ``z_data``                  241
``u_demod_mem`` read         read pending                     read data                                256
``u_cov_acc`` input          ``z_valid``                      ``z_q``, gate                            248
``u_cov_acc`` square         phases 0 to 8                    operand and square of seven squarers     518
``u_cov_acc`` lane           phases 3 to 9                    lane sums, delay lines, RMW gate         482
``u_cov_acc`` diagonal       phases 2 and 3                   held diagonal sums                       240
``u_cov_acc`` write data     phases 9 and 10                  ``mem_wdata``                            320
``u_cov_mem`` access (x5)    any bank requested               address, write data of the slice         72
``u_cov_mem`` read (x5)      read or view pending, no hold    read register of the slice               64
``u_scan_phase``             drain active or engine busy,     table and interpolation pipeline         260
                             registered
``u_prof``                   grant, skid entry or             output slice and skid register           149
                             ``prof_tvalid``
===========================  ===============================  =======================================  =====

The 25 gates hold about 4,060 flops.

The read register of a store slice was loaded in every cycle without a hold.
A macro output changes only at its read edge, and the bank select only at a
read or a drain view, so the register is clocked at the first edge after
either, and once after reset. ``drain_hold`` stays a multiplexer in front of
the register, as in release 1.1, so that the drain's load enable, which comes
from the engines across the block, reaches no gate. The shared scan phase unit
keeps its height round on the free clock, so the round keeps its alignment,
and only the pipeline that turns a height into cosines and sines is gated.
Its two valid flags stay on the free clock, so that a configuration change
marks the heights in the pipeline invalid even while the gate is closed. An
engine samples the pipeline at every edge of its own gated clock, and the
drain wakes an engine only while ``drain_active`` is high and at least three
cycles after it rose, so the registered enable opens the pipeline two edges
before the first sample. While it is closed, the phase outputs hold, and the
engines' inputs do not toggle.

Each gate has an assertion in its unit's testbench that its registers do not
change, and its gated clock does not rise, in cycles where the testbench's own
reference has no load, and a negative target builds the testbench on a copy
with a wrong enable and requires the failure.

12 Timing budget and latency
============================

12.1 Budgets
------------

The paths that set the pipeline are budgeted below at the slow corner.

=============================== ===================================================== ==========================================
Path                            Budget                                                Answer
=============================== ===================================================== ==========================================
bank read                       5.44 ns access (5.18 with 5% derate), 0.10 wire,      1.76 ns slack before skew
                                0.30 select, 0.15 setup, 0.25 uncertainty = 6.24 ns
16x16 multiply                  6.8 ns alone                                          two stages
sweep 21x20 multiply            operands, two partial products, sum and rounding      three stages
scan 16x12 products             eight products and two partial sums, then the sum     two stages
interpolation 16x6 by 201       table, then products and rounding, then the engine's  three stages, one at
                                input register                                        each engine
24x24 covariance multiply                                                             three stages
reciprocal, 12 bits             normalisation and table, error product, Newton step   three stages
adder above 32 bits                                                                   its own stage
wire over 1 mm                  about 1 ns buffered                                   its own register stage
SRAM input hold                 1.05 ns (A_DIN, slow), 0.41 ns (fast)                 early SRAM clock tap, hold buffers
=============================== ===================================================== ==========================================

A stage holds about 20 gate levels (about 4 ns of logic). Long paths are
removed in the RTL until the placed slack at the slow corner, with scan flops,
clock gates, variation and uncertainty, is within 5% of the period (-0.40 ns).

The drain's load enable and ``drain_hold`` are combinational from the
engines' ``load_ready``, so the path from an engine's ``load_ready`` register
to the engines' slot registers, the clock gate enables and the 320 read
registers in the column's channels is one cycle with no register stage on its
wires. On the synthesized netlist with three engines and ideal wires its worst
slack is 3.39 ns, into an engine's slot registers, and 5.02 ns into the read
registers (runs R31). Its wire length across the floorplan is not yet
measured, and it must be judged at placement against the rule above for wires
over 1 mm.

12.2 Latency requirements
-------------------------

Two latencies are fixed by the requirements and held by the RTL:

* A bank read takes one cycle from the SRAM clock edge that samples the address
  to the read register, including the two-input bank select.
* A gate's two-row read-modify-write finishes within 7 cycles of its 8-cycle
  slot (section 6.3).

Both are checked by assertions, which must pass on the RTL and on the routed
netlist. They observe the SRAM macro pins and the read registers, whose
instance names survive synthesis and routing. While the drain holds a gate
(``drain_hold``, section 6.5) the read registers keep row 0, and the bank 1
read of the same record waits on the macro outputs. The assertions therefore
apply the one-cycle rule to bank 1 only where the hold was low, require a held
register to keep its value, and require bank 1's output on the read register
at the edge after a hold ends.

12.3 Hierarchy
--------------

``rim_top`` is hardened as one flat level. No path crosses a hardened boundary
inside the block, so no flat timing across a hierarchy is needed.

13 Engine count and size
========================

NUM_ENGINES is the count that meets the profile target (3 or 4) and whose
layout fits the frozen outline (die area at most 5,104,000 um2, section 10.1)
with timing closed. An earlier form of this rule held the block to the
150,000 synthesized cells that sign-off was thought to fit on this machine.
That bound was an estimate, never a measured limit, and is withdrawn: the
outline, not a cell count, bounds the design. If three recorded attempts
cannot bring a count that meets the target into the outline, the best closed
design is kept and the missed target is listed with its figure. The design is
never padded or cut to reach a size. The figures for each engine
count are given below.

=========== ================= ================= ============ ===========================
NUM_ENGINES Gates on engine 0 Profile estimate  Meets 8,300  Planned cells
=========== ================= ================= ============ ===========================
1           256               about 23,930      no           56,000
2           128               about 12,030      no           83,000
3           86                8,124             yes          110,000
4           64                about 6,130       yes          137,000
=========== ================= ================= ============ ===========================

The synthesized counts are recorded below. The first synthesis, with the
first engine of 69,959 cells, gave 271,077 cells for three engines (runs R1).
After the scan products were cut to 18 x 16 bits and the covariance terms
formed from squares, the same script gave the counts of runs R3. The engine
was then rebuilt with three sweep multipliers, two normalising shifters, a
scan sum in two registered halves and a sine table folded at 45 degrees, with
bit-exact results and a gate period of 93 cycles (runs R14). The three
attempts of runs R19 took three engines through the flow in the frozen
outline.

=========== ========= ========= ========================= ===========================
NUM_ENGINES Cells     Registers Profile cycles (workload) In the frozen outline
=========== ========= ========= ========================= ===========================
1 (R3)      97,300    7,777     23,390                    not tried
2 (R3)      160,362   11,376    not run                   not tried
3 (R3)      225,356   15,633    7,920                     not tried
1 (R14)     89,159    not kept  24,926                    not tried
2 (R14)     143,888   11,160    12,524                    routed and closed (R16, R18)
3 (R14)     197,418   14,655    8,436                     placed at -2.75 ns (R19)
3 (R19)     181,389   14,233    8,098 to 8,264            global route overflow (R19)
3 (R31)     196,466   14,615    8,098                     not tried
3 (R29)     137,379   12,276    8,094                     routed and closed (R29)
=========== ========= ========= ========================= ===========================

With the 1.0 arithmetic an engine was about 54,000 cells against the planned
27,000, and took about 0.61 mm2 in the layout even after the bit-exact steps
of runs R19, where three engines in the frozen outline have about 0.45 mm2
each. Three engines did not fit in three recorded attempts (runs R19). Release
1.1 sets the engine's formats from the accuracy requirement of section 8.11
(runs R28), shares one scan phase unit among the engines and takes the sweep
and the drain through the bit-exact steps of runs R30 and R31. An engine is
then 381,761 um2 and 2,576 registers in synthesis, 0.420 to 0.423 mm2 with its
scan flops in the layout, and the three engines routed and closed in the
frozen outline with a profile of 8,094 cycles (runs R29). NUM_ENGINES is 3.

The sign-off cell ceiling is 220,000, twice the estimate, because synthesis
settings alone move the count by half. The count is reported against the
planned 110,000.

14 RTL freeze
=============

RTL freeze is declared on the RTL of commit ``12c641e``, with NUM_ENGINES = 2.
The last RTL changes before it were the engine's area work, which let a second
engine fit (runs R14). The timing misses of runs R9 to R13 called for no RTL
change: the setup miss of R10 came from the flow's extraction, which read
0.29 ns better than sign-off's, and closed once the flow extracted as sign-off
does. From freeze on, coverage of 90% of lines and branches is checked in CI,
and an RTL change needs a reason from a report, a review or a failing test.

The frozen outline is 2,900 x 1,760 um, a die area of 5,104,000 um2 (section
10.1).

The goals item of run R18 (profile cycles 12,524 against 8,300) was the
reason for engine changes after freeze. They were bit-exact and cut the gate
period to 91 cycles and the engine by about 5,300 cells, but three engines
still did not fit the outline (runs R19, section 13). They were therefore not
adopted. The next changes to the RTL files were assertions alone: the store
assertions hold from the first reset on, and the drain asserted that a start
held off only the engine that takes the gate. For the same goals item the
drain then fetches each gate ahead of its engine (section 6.5, runs R31),
which removed the per-engine hold-off and the beat pipeline and cut the gate
period of the profile from 97 to 93 cycles. The drain now asserts that a load
enable reaches only the engine that takes the gate.

Release 1.1 changes the RTL after freeze for the same goals item, which the
whole runs R22 and R26 still left open. The engine's arithmetic is set by the
accuracy requirement of section 8.11, and was reviewed as the Elbert-RIM
Design Review, section 3, records. The outline, the macros and their plan, the
ports, the clocks, the modes and the specification's limits are unchanged,
and release 1.0 stays buildable from its tag. The changes are the engine's
formats (section 8), the shared scan phase unit and the packet buffer written
by height (sections 5 and 6.6), the sweep's area steps (runs R30), the drain's
fetch ahead (section 6.5, runs R31) and NUM_ENGINES = 3.

Release 1.2 changes the RTL after freeze for power. The breakdown of release
1.1 (section 11.3, runs R36) showed that about 45% of the accumulation window
was the clock of registers loaded in few of their cycles. The clock gates
of section 11.4 clock those banks only when they load, and every port keeps
every bit in every cycle, so the model, the expected profiles and the twelve
bench runs are unchanged. The plan of the gates was reviewed as the Elbert-RIM
Design Review, section 4, records. The outline, the macros and their
placement, the ports, the clocks, the modes and the specification's limits are
those of 1.1, and release 1.1 stays buildable from its tag. Each engine's
packet buffer has a placement region of its own (section 10.3, runs R37).
