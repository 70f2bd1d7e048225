===========================================
Elbert-RIM Interface Specification
===========================================

1 Ports
=======

``rim_top`` has a sample input and dwell strobes from the chip's down-converter
and timing controller, a 64-bit AXI4-Stream profile output, a register ring
node, and scan ports. Every input is registered in the first flop after its
pin, and every output comes from a flop. The ports are listed below.

================== ==== ===== ============ ===================================================
Port               Dir  Bits  Clock        Function
================== ==== ===== ============ ===================================================
``clk``            in   1                  core clock, 8 ns
``rst_n``          in   1                  core reset, active low, asynchronous assert
``ring_clk``       in   1                  ring clock, 50 ns, asynchronous to ``clk``
``ring_rst_n``     in   1                  ring reset, active low, asynchronous assert
``smp_valid``      in   1     clk          a sample is present
``smp_i``          in   16    clk          in-phase sample, two's complement
``smp_q``          in   16    clk          quadrature sample, two's complement
``smp_gate``       in   8     clk          range gate, 0 to 255
``smp_carrier``    in   3     clk          carrier, 0 to 4
``dwell_start``    in   1     clk          start of a dwell, one cycle per strobe
``dwell_end``      in   1     clk          end of a dwell, one cycle per strobe
``prof_tdata``     out  64    clk          four 16-bit power words
``prof_tvalid``    out  1     clk          AXI4-Stream valid
``prof_tlast``     out  1     clk          last beat of a gate's packet
``prof_tuser``     out  8     clk          gate number of the packet
``prof_tready``    in   1     clk          AXI4-Stream ready
``ring_in_valid``  in   1     ring_clk     ring word present
``ring_in_data``   in   16    ring_clk     ring word
``ring_out_valid`` out  1     ring_clk     forwarded ring word present
``ring_out_data``  out  16    ring_clk     forwarded ring word
``scan_en``        in   1                  scan shift enable, 0 in mode func
``scan_mode``      in   1                  scan mode, 0 in mode func
``scan_in``        in   8                  scan chain inputs, chains 0 to 6 on ``clk``,
                                           chain 7 on ``ring_clk``
``scan_out``       out  8                  scan chain outputs
================== ==== ===== ============ ===================================================

Cycles in this document are counted at the pins. All inputs of one clock are
registered alike, so two events that are high at the pins in the same cycle
meet inside the block in the same cycle.

2 Resets at the ports
=====================

While ``rst_n`` is low, samples, strobes and ``prof_tready`` are ignored and
``prof_tvalid`` is low. ``prof_tvalid`` falls as soon as ``rst_n`` is asserted,
without waiting for a clock edge. While ``ring_rst_n`` is low, ring words are
neither answered nor forwarded and ``ring_out_valid`` is low. The behaviour of
each reset inside the block, the minimum reset length and the time until a
dwell can start are given in the Elbert-RIM specification, section 4.2.

3 Sample input
==============

3.1 Acceptance
--------------

A sample is presented by holding ``smp_valid`` high for one cycle with its
data and tags. It is accepted only if every rule below holds. The rules are
applied to the values at the pins and to the effective configuration in force
in that cycle.

========= ===================================================================== ==========================
Rule      Condition                                                             A failing sample is
========= ===================================================================== ==========================
window    a dwell is open, or dwell_start is accepted in the same cycle. The    dropped
          cycle of dwell_end still belongs to the open dwell.
gate      ``smp_gate`` is below the effective gate count                        dropped
carrier   ``smp_carrier`` is 4 or less                                          dropped
rate      at least 8 cycles have passed since the previous accepted sample      dropped, SAMPLE_OVERRUN
          (an accepted sample in cycle t allows the next in cycle t+8)          set
========= ===================================================================== ==========================

Only a sample that meets the window, gate and carrier rules is judged by the
rate rule, so only the rate rule sets SAMPLE_OVERRUN. The rate is counted from
the previous accepted sample in any dwell. No previous sample exists after a
core reset.

3.2 Pulses and coherent intervals
---------------------------------

Each carrier has a pulse counter, which is cleared by an accepted dwell_start.
A carrier's counter advances on its accepted sample at the last gate (effective
gate count minus one) and wraps after the effective COH_LEN pulses. A sample at
pulse 0 starts a new coherent sum for its gate and carrier, and later pulses
add to it. The sample of carrier 4 at the last pulse of an interval completes
the gate's vector, which is added to the gate's covariance. The block does not
check the order of gates or carriers. The result is defined by the sequence of
accepted samples and the arithmetic of the Elbert-RIM specification, section 8.
Sums of an interval that a dwell leaves incomplete are never carried into the
next dwell.

4 Dwell strobes
===============

Each cycle in which ``dwell_start`` or ``dwell_end`` is high is one strobe.
A dwell_start is accepted only when the block is idle, that is out of reset,
with both stores swept, a configuration committed, no dwell open and the
previous profile completely sent. Any other dwell_start is refused and sets
DWELL_REFUSED. A dwell_end closes an open dwell and is ignored at any other
time. After a dwell_end the block waits until the last accepted sample has
reached the covariance store, then drains the gates and sends the profile.
STATUS shows DWELL_OPEN from the accepted dwell_start to the dwell_end, and
DRAIN_ACTIVE from the dwell_end to the last beat of the profile.

5 Profile stream
================

After each dwell the block sends one packet for each gate 0 to G - 1 in
ascending order, where G is the effective gate count of that dwell. A packet is
12 beats. The fields of a beat are listed below.

=============== =====================================================================
Field           Content
=============== =====================================================================
``prof_tdata``  heights 4b to 4b+3 of beat b (b = 0 to 11), height 4b+i in bits
                16i+15 to 16i, as power words of the Elbert-RIM specification,
                section 8.10
``prof_tuser``  the gate number, the same on all 12 beats
``prof_tlast``  high on beat 11 only
=============== =====================================================================

The stream follows AXI4-Stream. A beat moves in a cycle in which
``prof_tvalid`` and ``prof_tready`` are both high. Once ``prof_tvalid`` is
high, it stays high and the beat stays unchanged until that beat moves. Beats
can move in consecutive cycles. Packets never interleave, and a packet is sent
as 12 beats with ``prof_tvalid`` high throughout unless ``prof_tready`` holds
them. When neither of the last two beats of a packet is held, ``prof_tvalid``
stays low for at least two cycles after the last beat. A consumer that keeps
``prof_tready`` high therefore has two free cycles to close each packet, while
after a held beat the next packet can follow at once. With ``prof_tready`` held
high, 256 gates and three engines, the last beat is specified to move within
8,300 cycles of the cycle in which dwell_end is high.

When ``prof_tready`` is low, the block holds the beat and stops the engines and
the drain as their buffers fill. No data are lost, and the profile ends later.
A dwell_start is refused up to and including the cycle in which the last beat
moves.

6 Register ring
===============

6.1 Frames
----------

A frame is two 16-bit words, each presented for one cycle with
``ring_in_valid`` high. The node pairs the words with a phase bit that toggles
on every valid word and starts at word 0 after a ring reset. The two words of a
frame normally follow each other directly, and frames may follow without a gap.
Idle cycles are allowed anywhere, also between the two words of a frame. The
format is given below.

====== ============== ============================================================
Word   Bits           Content
====== ============== ============================================================
word 0 [15:14]        op: 00 no-op, 01 write, 10 read, 11 response
word 0 [13:8]         node address
word 0 [7:0]          register address
word 1 [15:0]         data
====== ============== ============================================================

Every word, with its valid, appears on ``ring_out_valid`` and
``ring_out_data`` exactly two ``ring_clk`` cycles after it was presented on
the input. The answer replaces word 1 in the same position, so a frame
split by idle cycles leaves the node split in the same way. A frame whose node address is 1 (``NODE_ID``) and whose op is write
or read is answered. A write stores word 1 into the register and forwards
word 1 unchanged. Writes to read-only or unknown addresses store nothing. A
read forwards the register's value in place of word 1 (0 for an unknown
address). In both cases the forwarded word 0 carries op 11. Every other frame
is forwarded unchanged, including responses and frames for other nodes.

6.2 Registers
-------------

The register map is given in the Elbert-RIM specification, section 2. The
behaviour of each register is given below.

============== ====================================================================
Register       Behaviour
============== ====================================================================
CONTROL        Writing 1 to bit 0 requests a commit. Writing 0 does nothing.
               Reads return 0.
STATUS         Read only. Bit 0 (COMMIT_BUSY) is 1 while a commit, requested or
               automatic, waits or is in flight, and clears once the last has
               landed in the core. Bits 1 to 6 show the core's status with a
               delay of at most 12 ``ring_clk`` cycles, and read 0 while the
               core is in reset (Elbert-RIM specification, section 4.2).
GATE_COUNT     Reads back the 9 bits written. The effective count is the value,
               or 256 for 0 and for values over 256.
COH_LEN        Reads back the 7 bits written. The effective length is the value,
               or 64 for 0 and for values over 64.
PHASE0 to 4,   Read back as written.
SCAN_START,
SCAN_STEP
LOADING        Reads back the 16 bits written. The effective loading is the
               value, or 4096 for values below 4096, the smallest loading at
               which the engine's 20-bit matrix holds the inverse.
ID             Read only, 0x5249.
============== ====================================================================

The core status bits are listed below.

=== ================ ===================================================================
Bit Name             Meaning
=== ================ ===================================================================
1   CFG_VALID        a configuration has landed in the core since its reset
2   DWELL_OPEN       a dwell is open
3   DRAIN_ACTIVE     between dwell_end and the last beat of its profile
4   DWELL_REFUSED    sticky: a dwell_start was refused
5   SAMPLE_OVERRUN   sticky: a sample broke the rate rule
6   SATURATED        sticky: a covariance term saturated, so that gate's powers are all
                     0xFFFF
=== ================ ===================================================================

The sticky bits clear on a core reset and when a commit lands. A sticky event
in the cycle in which a commit lands leaves its bit set.

6.3 Commit
----------

Writes change only the ring registers. The core works from its own copy, which
changes only when a commit lands. To change the configuration, the registers
are written, then CONTROL bit 0 is written with 1, and STATUS is read until
COMMIT_BUSY is 0. The new configuration is then in force for the next accepted
dwell_start.

A commit takes a copy of all programmable registers at once. If no handshake
is in flight, the copy is taken at the write to CONTROL and holds every frame
that came before it on the ring. If a handshake is in flight, the request is
remembered and the copy is taken when that handshake ends, so it holds every
write made up to then. The core takes a commit only when it is idle (no dwell
open, no drain and no profile output), or while it waits after its reset. A
commit requested at any other time waits, and COMMIT_BUSY stays 1. When the
core's configuration is not valid after a core reset, the ring commits its
current registers without a request.

7 Requests that meet
====================

The outcome of every case in which two requests meet on one address or
resource is listed below. Where the outcome depends on the phase between the
clocks, the table says so and either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - dwell_start while a dwell is open
     - Refused, DWELL_REFUSED set. The open dwell goes on unchanged, and its
       pulse counters are not cleared.
   * - dwell_start during the flush, the drain or the profile output
     - Refused, DWELL_REFUSED set. The profile is completed. A dwell_end that
       follows is ignored and samples stay dropped.
   * - dwell_start while the stores are swept after a core reset, or before
       the reload commit has landed
     - Refused. DWELL_REFUSED is set, and is cleared again if the reload
       commit lands after the refusal. That order is free. The refusal is
       verified by the absence of a dwell: the samples that follow are
       dropped and no profile is sent.
   * - dwell_start and dwell_end in the same cycle
     - When idle, the dwell opens and the dwell_end is ignored. With a dwell
       open, the dwell_start is refused and the dwell_end closes the dwell.
   * - dwell_end with no dwell open
     - Ignored. No status bit changes.
   * - sample outside a dwell, including the flush, drain and output
     - Dropped. No status bit changes.
   * - sample in the cycle of an accepted dwell_start
     - Accepted as the first sample of the new dwell, at pulse 0 of every
       carrier. If the dwell_start is refused, the sample is accepted only
       into a dwell that is already open.
   * - sample in the cycle of dwell_end
     - Accepted as the last sample of the closing dwell.
   * - two samples less than 8 cycles apart
     - The later one is dropped and sets SAMPLE_OVERRUN, if it meets the other
       rules. The rate is counted from the last accepted sample.
   * - commit landing in the cycle of an accepted dwell_start
     - Does not occur: the dwell_start is accepted with the configuration in
       force, and the commit waits for the end of its profile.
   * - commit requested during a dwell or the drain
     - The commit waits until the last beat of the profile has moved. A
       dwell_start in the cycle after the last beat is accepted first; from
       the second cycle after the last beat, the waiting commit has landed.
       The profile uses the configuration in force at its dwell_start.
       COMMIT_BUSY stays 1 while the commit waits.
   * - second commit during a handshake
     - Remembered. When the first handshake ends, a fresh copy is taken and
       sent. The core ends with the second copy, and COMMIT_BUSY clears only
       after that lands. Further requests merge into the remembered one.
   * - register write while a commit is in flight
     - The copy in flight is not changed. The write reaches the core with the
       next commit.
   * - write and read of one register in back-to-back frames
     - Frames act in ring order. A read after a write returns the written
       value, and a read before it returns the old value.
   * - read of STATUS right after a COMMIT write
     - COMMIT_BUSY reads 1.
   * - read of STATUS while a status snapshot arrives
     - Either the old or the new snapshot is returned. The order is free.
   * - ``prof_tready`` low for any time
     - The beat is held and nothing is lost. The engines and the drain stall
       as buffers fill. DRAIN_ACTIVE stays 1, and dwell_start is refused until
       the last beat has moved.
   * - core reset in the middle of a packet
     - ``prof_tvalid`` falls at once and the packet ends without
       ``prof_tlast``. The rest of the profile is lost, and the receiver must
       discard the partial packet. After the reset the stores are swept, the
       configuration is reloaded, and the next profile belongs to a new dwell.
   * - core reset in the middle of a dwell
     - The dwell is lost and no profile is sent for it.
   * - core reset during a commit handshake
     - The commit lands after the reset, either with the same copy or, through
       the automatic commit, with a fresh one. The core never holds a mixture.
   * - ring reset in the middle of a frame
     - Words inside the node are lost and ``ring_out_valid`` is low during the
       reset. After it the first valid word is taken as word 0, so the ring
       master must restart at a frame boundary.
   * - ring reset during a commit
     - The core holds exactly one whole configuration: the copy, if the core
       took it before it saw the request fall, and otherwise the previous one.
       Which one depends on the phase between the clocks. The ring registers
       return to their reset values and are not committed by themselves,
       because CFG_VALID stays 1.
   * - both resets overlapping, in either order
     - One automatic commit follows, of the ring registers as they are when the
       ring first sees CFG_VALID low after its own reset.
   * - ring access in the first cycle after a ring reset ends
     - Answered normally (the reset ends as given in the Elbert-RIM
       specification, section 4.2).
