Zippeite-FSC interface
======================

Zippeite-FSC takes gate programs over AXI4-Lite, runs them in four partitions
of 64 qubits each, and sends pulse descriptors to eight line-generator ports.
Readout results arrive on the west edge and can change the program flow ten
cycles later. This document gives everything that you can see at the ports and
registers of ``fsc_top`` and of the hardened partition ``fsc_partition``.
Timing figures are in clock cycles of ``clk`` unless a unit is given.

Clocks and resets
-----------------

``clk`` runs at 120 MHz (8.333 ns). ``ctl_clk`` is ``clk`` divided by two, with
rising edges aligned at the pins. Both resets are active low. Each passes a
two-stage synchronizer in its own domain, so it takes effect and is released
at clock edges (see Resets).

Cycle numbering follows the edges. Cycle *k* is the time between edge *k* and
edge *k* + 1. A value that an input presents in cycle *k* is captured at edge
*k* + 1.

Top-level ports
---------------

============================ ====== ======= ===============================================
Port                         Dir    Clock   Function
============================ ====== ======= ===============================================
``clk``                      in     --      core clock, 120 MHz
``rst_n``                    in     async   core reset
``ctl_clk``                  in     --      control clock, 60 MHz
``ctl_rst_n``                in     async   control reset
``rdo_valid_i[3:0]``         in     clk     readout lane *i* carries a result
``rdo_qubit_i[31:0]``        in     clk     lane *i* qubit in bits 8i+7 to 8i
``rdo_value_i[3:0]``         in     clk     lane *i* result value
``rdo_ack_o[3:0]``           out    clk     lane *i* result captured
``gen_valid_o[7:0]``         out    clk     line *l* port holds a descriptor
``gen_ready_i[7:0]``         in     clk     line *l* generator takes the descriptor
``gen_desc_o[807:0]``        out    clk     line *l* descriptor in bits 101l+100 to 101l
``shot_trig_i``              in     clk     a rising level starts a shot
``shot_busy_o``              out    clk     a shot is running
``s_axi_awaddr[17:0]``       in     ctl_clk AXI4-Lite write address
``s_axi_awvalid``            in     ctl_clk
``s_axi_awready``            out    ctl_clk
``s_axi_wdata[31:0]``        in     ctl_clk
``s_axi_wstrb[3:0]``         in     ctl_clk
``s_axi_wvalid``             in     ctl_clk
``s_axi_wready``             out    ctl_clk
``s_axi_bresp[1:0]``         out    ctl_clk OKAY (0) or SLVERR (2)
``s_axi_bvalid``             out    ctl_clk
``s_axi_bready``             in     ctl_clk
``s_axi_araddr[17:0]``       in     ctl_clk
``s_axi_arvalid``            in     ctl_clk
``s_axi_arready``            out    ctl_clk
``s_axi_rdata[31:0]``        out    ctl_clk
``s_axi_rresp[1:0]``         out    ctl_clk OKAY (0) or SLVERR (2)
``s_axi_rvalid``             out    ctl_clk
``s_axi_rready``             in     ctl_clk
``scan_en``                  in     --      scan shift enable
``test_mode``                in     --      clock-gate test enable and reset bypass
``scan_in[15:0]``            in     --      scan chain inputs
``scan_out[15:0]``           out    --      scan chain outputs
============================ ====== ======= ===============================================

``test_mode`` high makes every clock gate pass the clock and lets ``rst_n``
and ``ctl_rst_n`` act on their domains without the synchronizers. With
``test_mode`` high and ``rst_n`` high, readout results are still captured and
acknowledged as in functional mode. Nothing else is defined while
``test_mode`` is high.

The readout, generator and shot ports are sampled and driven on ``clk`` by
flip-flops next to the pins. ``rdo_ack_o``, ``gen_valid_o``, ``gen_desc_o``
and ``shot_busy_o`` come straight from flip-flops. The AXI outputs come from
flip-flops on ``ctl_clk``. ``scan_en`` and ``test_mode`` must be low in
functional mode.

Readout port
~~~~~~~~~~~~

Each lane *i* presents one result per cycle. The lane's result for qubit
``rdo_qubit_i[8i+7:8i]`` with value ``rdo_value_i[i]`` is captured when
``rdo_valid_i[i]`` is high. There is no back-pressure. ``rdo_ack_o[i]`` is high
in the cycle after the capture, for one cycle per captured result. While the
core is in reset every result is dropped and ``rdo_ack_o`` stays low.

A result presented in cycle 0 is written to the latest-result register at edge
2. The register holds one value bit and one arrived bit for each of the 256
qubits. A result sets the value bit and the arrived bit of its qubit.

=================================================== ==================================================
Requests that meet at edge 2 for one qubit          Outcome
=================================================== ==================================================
results on several lanes                            the highest-numbered lane's value is stored
a result and a measurement clear                    the clear wins: arrived is 0, value unchanged
a result and a shot start                           the shot start wins: arrived is 0, value unchanged
=================================================== ==================================================

Generator ports
~~~~~~~~~~~~~~~

Line *l* has a valid and ready pair. The descriptor in
``gen_desc_o[101l+100:101l]`` is transferred at each edge where
``gen_valid_o[l]`` and ``gen_ready_i[l]`` are both high. It stays unchanged
while ``gen_valid_o[l]`` is high and ``gen_ready_i[l]`` is low. While the core
is in reset ``gen_valid_o`` stays low.

=========== ====== =============================================================
Bits        Width  Field
=========== ====== =============================================================
23:0        24     phase, in units of 2^-24 turn
47:24       24     frequency plus sign-extended detuning, modulo 2^24
63:48       16     amplitude
71:64       8      envelope index
87:72       16     duration, in cycles
91:88       4      tone slot within the partition
99:92       8      qubit (bits 7:6 are the partition number)
100         1      measurement flag
=========== ====== =============================================================

Descriptors of one partition enter the generator port registers in program
order, and on each line a partition's descriptors are transferred in program
order. A descriptor that waits in a port register for its generator does not
hold back the partition's later descriptors for other lines, so transfers on
different lines can come in any order. Each line takes descriptors from the
four partitions by round robin. After a grant to partition *p*, priority falls
in the order *p* + 1, *p* + 2, *p* + 3 and *p*, modulo 4. Every grant counts,
contended or not, and after a core reset partition 0 comes first. At most one
descriptor of a partition enters a port register at each edge. A partition's
descriptor that is not yet in a port register waits for its own line, and the
partition's next descriptor waits behind it.

Shot port
~~~~~~~~~

A shot starts at the first rising level of ``shot_trig_i`` seen while no shot
is running. The trigger is sampled at edge 1 and compared with its value at the
edge before, and the shot starts at edge 2: partitions begin fetching at PC 0,
``shot_busy_o`` rises in cycle 2, and every arrived bit is cleared at edge 2.
The instruction at PC 0 enters the instruction register at edge 4, so a
``PLAY`` at PC 0 is on ``gen_*`` in cycle 9. A write of 1 to bit 0 of
``SHOT_CTRL`` starts a shot in the same way.

A rising level sampled at the edge at which ``shot_busy_o`` falls, or later,
starts the next shot. One sampled earlier is ignored. After a core reset the
trigger's value at the edge before counts as low, and a trigger that is high
in the first cycle after the release starts a shot.

A partition has finished its shot when it has halted, its own pipeline up to
its descriptor register is empty, and the result of every ``MEAS`` it issued
in the shot has arrived. Its descriptors that wait in the top's input buffer
or in a generator port register do not keep the shot running. They are
transferred after ``shot_busy_o`` falls, before the partition's descriptors of
the next shot. The shot ends when every partition has finished.

A shot is stopped at the edge at which ``SHOT_CYCLES`` becomes equal to a
non-zero ``SHOT_LENGTH``, or by a write of 1 to bit 1 of ``SHOT_CTRL``. A
length written below the cycles already run therefore does not stop the
running shot, unless ``SHOT_CYCLES`` wraps round 2^32 and reaches it again. At
a stop each partition stops issuing and halts. Instructions that have left the
instruction register complete. The one in it and those fetched behind it are
dropped, even a ``WAIT``, ``MEAS`` or ``BR`` that is waiting there. With a
``SHOT_LENGTH`` of *L* and a trigger presented in cycle 0, the instructions
that leave the instruction register up to edge *L* + 3 complete. For example,
if every partition runs ``PLAY``, ``WAIT`` 400, four ``PLAY`` instructions and
``HALT`` with every generator ready and a ``SHOT_LENGTH`` of 100, each plays
only its first ``PLAY``, and ``shot_busy_o`` falls at edge 106.

``shot_busy_o`` falls once every partition has finished, so a shot that is
stopped with measurements issued stays busy until their results arrive. A
result of one shot therefore never reaches the next, whose start clears every
arrived bit. A measurement whose result never comes keeps the shot busy until
the core is reset.

Instruction set
---------------

Each partition runs its own program of up to 1,024 instructions of 64 bits,
starting at PC 0 when a shot starts. The PC increments modulo 1,024, so a
program can run round the memory with no branch. Every instruction uses the
opcode field. The fields that the branch reads lie in the middle bits of the
word, next to the program memory's address pins.

======== ============ ==========================================================
Opcode   Mnemonic     Action
======== ============ ==========================================================
0        ``NOP``      none
1        ``PLAY``     play a pulse on a frame
2        ``MEAS``     play a measurement pulse on a frame and clear the qubit's
                      arrived bit
3        ``VZ``       add ``imm24`` to the frame's phase (virtual-Z)
4        ``DET``      set the frame's detuning to ``imm16``
5        ``WAIT``     stay ``imm16`` cycles in the instruction register (0
                      counts as 1)
6        ``BR``       wait for the result of qubit ``cond``, then branch to
                      ``target`` if its value equals ``pol``
7        ``JMP``      branch to ``target``
8        ``HALT``     stop the partition
9 to 15  --           reserved, executed as ``NOP``
======== ============ ==========================================================

========== ====== ============================================================
Bits       Width  Field
========== ====== ============================================================
63:48      16     ``amp``: amplitude (``PLAY``, ``MEAS``)
47:44      4      reserved, write 0
43:36      8      ``frame``: local qubit in bits 43:38, frame number in bits
                  37:36 (``PLAY``, ``MEAS``, ``VZ``, ``DET``); ``cond``: the
                  global qubit number 0 to 255 (``BR``)
35:32      4      opcode
31         1      ``pol``: branch polarity (``BR``)
30:21      10     ``target``: branch target (``BR``, ``JMP``)
23:16      8      ``env``: envelope index (``PLAY``, ``MEAS``)
23:0       24     ``imm24``: phase increment (``VZ``)
15:0       16     ``dur``: duration (``PLAY``, ``MEAS``); ``imm16`` (``DET``,
                  ``WAIT``)
========== ====== ============================================================

Fields that an opcode does not use are ignored.

Frames
~~~~~~

Each partition holds 256 frames, four for each of its 64 local qubits. A frame
has a 24-bit phase, a 24-bit frequency and a 16-bit signed detuning. The frame
index is ``frame`` (bits 43:36), that is four times the local qubit plus the
frame number.

``PLAY`` and ``MEAS`` read the frame and emit one descriptor: phase as held,
frequency plus the sign-extended detuning modulo 2^24, ``amp``, ``env``,
``dur``, the tone slot and the qubit number. ``VZ`` and ``DET`` update the
frame and emit nothing. Each instruction sees the updates of every earlier
instruction of the same partition, whatever the distance between them.

At each shot start every frame's phase and detuning return to 0, and its
frequency keeps the value last loaded over AXI. A phase or detuning loaded over
AXI therefore has no effect on a shot. The frequency of a frame is never
changed by the program.

Tone slots
~~~~~~~~~~

Each partition has ``TONE_SLOTS`` tone slots (12 in this design). A ``PLAY`` or
``MEAS`` takes the lowest-numbered free slot as its descriptor enters the
partition's descriptor register. The slot stays taken until the generator has
played the pulse, so that two pulses never share a slot. For a descriptor with
``dur`` *d* (0 counts as 1) that is transferred on its generator port at edge
*a*, the slot is free again for a descriptor that enters at edge *a* + *d* + 2.
A descriptor that waits for its generator therefore keeps its slot for as long
as it waits. When no slot is free, the partition stalls until one is.

The crossbar reports each transfer to the partition whose descriptor it was,
by tone slot, on ``desc_start_i``. With every generator ready, a descriptor is
transferred two edges after it enters the descriptor register, so a slot is
held for *d* + 4 cycles. Twelve slots then sustain one ``PLAY`` per cycle up
to a ``dur`` of 8, that is 8 tones playing in each partition and 32 in the
core.

Branches and measurements
~~~~~~~~~~~~~~~~~~~~~~~~~

``BR`` waits in the instruction register until the arrived bit of qubit
``cond`` is set, as seen by the partition, then branches if the qubit's value
equals ``pol``. A taken ``BR`` or a ``JMP`` costs one cycle without an
instruction, because the instruction fetched behind it is discarded. An untaken
``BR`` costs nothing once the result has arrived.

``MEAS`` of local qubit *q* clears the arrived bit of qubit 64p + *q*, where *p*
is the partition number, one edge after it leaves the instruction register.

- A ``MEAS`` of a qubit waits in the instruction register until the result of
  the partition's previous ``MEAS`` of that qubit in this shot has arrived.
- A ``BR`` issued after a ``MEAS`` of the same qubit in the same partition
  waits for the new result, never for the arrived bit of an older one.
- A ``BR`` on another partition's qubit uses the arrived bit as it finds it.
  The order between one partition's ``MEAS`` and another's ``BR`` is free.

A result for a qubit must not arrive before that qubit's measurement
descriptor has left the block, because a clear that meets or follows it wins.
A result for a qubit that no ``MEAS`` of the shot measures may arrive at any
time and is stored like any other.

A ``MEAS`` that waits for a result presented on ``rdo_*`` in cycle 0 leaves the
instruction register at edge 5, one edge after a waiting ``BR`` would, so its
descriptor is on ``gen_*`` in cycle 9 without contention.

Feedforward latency
~~~~~~~~~~~~~~~~~~~

With a ``BR`` waiting in the instruction register and no contention, a result
presented on ``rdo_*`` in cycle 0 gives the first conditioned descriptor on
``gen_*`` in cycle 10 when the branch is taken, and in cycle 9 when it is not.

===== ========= ===========================================================
Edge  Level     Register
===== ========= ===========================================================
1     top       readout capture flops at the west edge
2     top       latest-result register
3     partition result port register (the registered result that the branch
                reads)
4     partition condition select and next-PC mux drive both program banks'
                address pins, and the memories capture the address
5     partition bank select steers the read data into the instruction register
6     partition frame index from the instruction register is captured by the
                frame memory read port
7     partition frame read data register
8     partition frame update register (index compare, forward mux and add)
9     partition descriptor register at the partition's edge
10    top       generator port register at the east edge
===== ========= ===========================================================

Throughput
~~~~~~~~~~

A partition retires one instruction per cycle while it is not waiting or
stalled. ``PLAY``, ``MEAS``, ``VZ`` and ``DET`` count as gates. A program of
``PLAY`` instructions with a ``dur`` of 8, run round the memory with every
generator ready and each partition on lines of its own, retires four gates per
cycle, that is 480 M gates/s, with 32 tones playing.

AXI4-Lite slave
---------------

The slave runs on ``ctl_clk``. It takes one access at a time. Addresses are
byte addresses of 32-bit words, and bits 1:0 are ignored. A write needs all
four strobes. A write with fewer strobes gets SLVERR and has no effect.
Addresses that no register decodes return SLVERR. A read that returns SLVERR
returns 0, and bits that a register does not define read 0.

Control-domain registers
~~~~~~~~~~~~~~~~~~~~~~~~

=========== ========== ====== ============ =====================================
Address     Name       Access Reset        Content
=========== ========== ====== ============ =====================================
0x00000     ``ID``     RO     0x46534302   identification, revision 2 (ECO 1)
0x00004     ``STATUS`` RO     --           bit 0: the core is in reset, as seen
                                           on ``ctl_clk``
=========== ========== ====== ============ =====================================

Core-domain registers and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other address is in the core domain. An access to it is passed to the
core as a level request and returns when the core acknowledges. Partition *p*
(0 to 3) has its window at 0x20000 + 0x8000 *p*.

================================ ================== ====== ========== ==========================================
Address                          Name               Access Reset      Content
================================ ================== ====== ========== ==========================================
0x00100                          ``SHOT_CTRL``      RW     0          write: bit 0 starts a shot, bit 1 stops
                                                                      it; read: bit 0 is ``shot_busy_o``.
                                                                      Bit 0 acts only while no shot runs and
                                                                      bit 1 only while one runs, so a write of 3
                                                                      starts a shot when none runs and stops
                                                                      the running one otherwise.
0x00104                          ``SHOT_LENGTH``    RW     0          bits 23:0: shot length in cycles, 0 for
                                                                      no limit
0x00108                          ``SHOT_CYCLES``    RO     0          cycles in which ``shot_busy_o`` has been
                                                                      high since the last shot start, held
                                                                      when the shot ends
0x0010C                          ``SHOT_COUNT``     RO     0          shots started since reset
0x00200 + 4k, k = 0 to 7         ``RESULT_VALUE``   RO     0          value bits of qubits 32k to 32k + 31
0x00220 + 4k, k = 0 to 7         ``RESULT_ARRIVED`` RO     0          arrived bits of qubits 32k to 32k + 31
base + 8w, w = 0 to 1023         ``PROGRAM``        RW     --         instruction bits 31:0 of word w
base + 8w + 4                    ``PROGRAM``        RW     --         instruction bits 63:32 of word w
base + 0x2000 + 8f, f = 0 to 255 ``FRAME``          RW     --         frequency bits 7:0 in 31:24, phase in 23:0
base + 0x2000 + 8f + 4           ``FRAME``          RW     --         detuning in 31:16, frequency bits 23:8 in
                                                                      15:0
base + 0x2800 + 4q, q = 0 to 63  ``LINE``           RW     q mod 8    bits 2:0: the generator line of local
                                                                      qubit q
base + 0x2900                    ``GATES``          RO     0          gates retired since the last shot start
base + 0x2904                    ``STATE``          RO     0          bit 0: running, from the edge after the
                                                                      one at which the shot starts until the
                                                                      partition has finished; bit 1: stalled
                                                                      (ECO 1); bits 25:16: the address of the
                                                                      last instruction fetched (*h* + 1
                                                                      modulo 1,024 after a ``HALT`` at *h*)
================================ ================== ====== ========== ==========================================

A 64-bit ``PROGRAM`` or ``FRAME`` word is written in two accesses. A write to
the low half only stores it in a holding register. A write to the high half
writes the whole word, with the low half from the holding register. The block
has one holding register for every partition and both memories, changed only
by low-half writes that return OKAY, and cleared by the core reset. Each read
reads the whole word from memory and returns the half addressed. An AXI read
of a ``FRAME`` word returns the memory word, whose phase and detuning are
those last written by a load or by the program, even where a shot start has
since returned them to 0 for the program. A write to a read-only register
returns SLVERR and has no effect.

``ID`` bits 7:0 give the revision. Revision 1 (0x46534301) is the base layout
of release 1.2 and every earlier release. Revision 2 (0x46534302) is the same
layout with ECO 1, which adds the revision and the stall flag below.

``STATE`` bit 1 is a sticky stall flag (ECO 1). It is set at each ``clk`` edge
that ends a cycle in which the partition's descriptor register holds a
descriptor that is not transferred, that is, ``desc_valid_o`` is high and the
partition's registered copy of ``desc_ready_i`` is low. A shot start clears it
at the edge at which it clears ``GATES``, the second ``clk`` edge after the
partition's ``run_start_i`` pulse begins. The core reset clears it. Once set,
it stays set through the rest of the shot and after the shot ends, until the
next shot start or reset. Each partition has its own flag.

=========================================== ==========================================
Requests that meet at one edge              Outcome
=========================================== ==========================================
a stall and a shot start                    the flag is set: a stall is never lost
a stall and the core reset                  the reset wins: the flag is 0
a ``STATE`` read and a stall                the read returns the flag as it was before
                                            the edge, and the next read returns 1
=========================================== ==========================================

``PROGRAM``, ``FRAME`` and ``LINE`` accesses of a partition from a shot
start until that partition has finished the shot (``STATE`` bit 0 reads 1)
return SLVERR and have no effect, so a running program never meets a load. An
access that the partition took before the start reached it completes normally,
with its write in memory before the first fetch. The other registers can be
accessed at any time. A shot start and a ``SHOT_CTRL`` write of 1 to bit 0 in one cycle start
one shot.

Resets
------

========================== =========================================================================
Reset                      Effect
========================== =========================================================================
``rst_n`` low              Clears every core-domain control register: PCs and pipeline valids, the
                           latest-result register, shot state and counters, ``SHOT_LENGTH``,
                           ``LINE`` tables to their reset values, tone slots and crossbar buffers.
                           Data registers that a valid qualifies (load data, instruction and frame
                           words, frame pipeline stages, tone fields) keep their values. A running shot is
                           abandoned and descriptors in flight are lost. Program and frame memories
                           keep their contents. ``rdo_ack_o``, ``gen_valid_o`` and ``shot_busy_o``
                           stay low. The control domain keeps running.
``ctl_rst_n`` low          Clears the AXI slave. Every AXI ready and valid output stays low. The
                           core keeps running its shot. A core-domain access that the core has
                           already taken completes in the core, and its response is lost.
========================== =========================================================================

Each reset is synchronized in both directions. The core reset takes effect
at the second rising ``clk`` edge after ``rst_n`` falls and is released at the
second rising ``clk`` edge after ``rst_n`` rises. The control reset does the
same on ``ctl_clk``. Each reset pin must stay low for at least three cycles of
its clock. From the cycle after that edge
every port of the domain works as in normal operation: a result or a shot
trigger presented in that cycle is taken.

While ``STATUS`` bit 0 reads 1, every core-domain access returns SLVERR with
no effect, and an access that was waiting for the core ends with SLVERR. A
write among those that were waiting may or may not have been carried out. The
bit rises at the third rising ``ctl_clk`` edge after ``rst_n`` falls and falls
at the fourth after ``rst_n`` rises. Either can come one edge later when
``rst_n`` changes so close to a ``ctl_clk`` edge that the synchronizer takes
the change only at the next ``clk`` edge. A core-domain access that starts in
the ``ctl_clk`` cycle in which ``rst_n`` rises, or in one of the two cycles
after it, therefore returns SLVERR. Accesses started after ``STATUS`` reads 0
complete normally.

After ``ctl_rst_n`` rises, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` stay low for two ``ctl_clk`` edges, then the slave takes
accesses. The first access completes normally.

Partition ports
---------------

``fsc_partition`` is placed four times. The top ties ``run_partition_i`` to
the instance number. The partition's result clears and descriptors carry local
qubit numbers 0 to 63, and the top adds the partition number. Every input is registered
inside the partition, and every output comes from a flip-flop.

=========================== ====== ===========================================================
Port                        Dir    Function
=========================== ====== ===========================================================
``clk``                     in     core clock
``rst_n``                   in     synchronized core reset from the top
``res_value_i[255:0]``      in     latest-result values
``res_arrived_i[255:0]``    in     latest-result arrived bits
``res_clear_valid_o``       out    a ``MEAS`` clears the arrived bit of a local qubit
``res_clear_qubit_o[5:0]``  out    local qubit to clear
``ld_valid_i``              in     one-cycle pulse: a load access
``ld_write_i``              in     1 for a write
``ld_space_i[1:0]``         in     0 program, 1 frame, 2 line table, 3 status
``ld_addr_i[9:0]``          in     word, frame, qubit or register number
``ld_wdata_i[63:0]``        in     write data
``ld_done_o``               out    one-cycle pulse: the access has completed
``ld_error_o``              out    with ``ld_done_o``: refused, a shot is running
``ld_rdata_o[63:0]``        out    read data, valid with ``ld_done_o``
``run_start_i``             in     one-cycle pulse: a shot starts
``run_stop_i``              in     one-cycle pulse: stop issuing and halt
``run_partition_i[1:0]``    in     partition number, tied at the instance
``run_halted_o``            out    the partition has finished its shot: halted, pipeline empty
                                   up to the descriptor register, no ``MEAS`` waiting for its
                                   result
``desc_valid_o``            out    the descriptor register holds a descriptor
``desc_ready_i``            in     the top can take descriptors (see below)
``desc_line_o[2:0]``        out    generator line
``desc_phase_o[23:0]``      out    descriptor fields as on the generator ports
``desc_freq_o[23:0]``       out
``desc_amp_o[15:0]``        out
``desc_env_o[7:0]``         out
``desc_dur_o[15:0]``        out
``desc_slot_o[3:0]``        out
``desc_qubit_o[5:0]``       out    local qubit
``desc_meas_o``             out
``desc_start_i[11:0]``      in     bit *s*: the generator took the descriptor of tone slot *s*
``scan_en``                 in     scan shift enable
``test_mode``               in     clock-gate test enable
``scan_in[3:0]``            in     scan chain inputs
``scan_out[3:0]``           out    scan chain outputs
=========================== ====== ===========================================================

``ld_space_i`` 3 reads the status registers: ``ld_addr_i`` 0 gives ``GATES``
and 1 gives ``STATE``. The top issues at most one load access at a time and
waits for ``ld_done_o``.

The partition registers ``desc_ready_i``. A descriptor is transferred in each
cycle in which ``desc_valid_o`` is high and ``desc_ready_i`` was high in the
cycle before. The top keeps the same one-cycle copy of its ready to know when a
transfer happens. Its ready flip-flop is high after an edge only when its
two-entry input buffer for that partition is empty after that edge, so the
buffer never overflows.

A partition's outputs are constant while it is halted, except ``ld_*``.
