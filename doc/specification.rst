Zippeite-FSC specification
==========================

Zippeite-FSC is the frame and sequencing core of a 256-qubit control ASIC on
IHP SG13G2. The core clock is the 1.92 GS/s DAC rate divided by 16, that is
120 MHz. Four identical partitions (``fsc_partition``, instances ``u_part0``
to ``u_part3``) each run a gate program for 64 qubits and turn it into pulse
descriptors. The top (``fsc_top``) captures readout results, keeps the latest
result of every qubit, carries descriptors to eight line-generator ports, and
holds the AXI4-Lite slave, program load and shot timing. Each partition
retires one gate per cycle, so the core retires 480 M gates/s with up to 32
concurrent tones.

The ports, registers, instruction set and reset behaviour are given in the
interface document (*Zippeite-FSC interface*). This document covers the
structure behind them: units, pipeline, memories, clocking, floorplan, power
and the budgets that the constraints and the floorplan are derived from.

Units
-----

================ ========================= =============================================================
Level            Unit                      Function
================ ========================= =============================================================
partition        ``fsc_fetch``             PC, two program banks, instruction register, result port
                                           register, condition selects, wait and branch, measurement
                                           interlock
partition        ``fsc_frame``             256 frames in two two-port banks, read-modify-write with
                                           forwarding, shot-start frame state
partition        ``fsc_scheduler``         ``TONE_SLOTS`` tone slots, slot allocation, descriptor
                                           register, pipeline hold
partition        ``fsc_partition_control`` program and frame loads, qubit-to-line table, retired-gate
                                           counter, shot start and halt
top              ``fsc_readout``           west-edge capture, latest-result register, acknowledge
top              ``fsc_crossbar``          four partitions to eight generator ports, two-entry input
                                           buffers, round robin per port, transfers reported back by
                                           tone slot
top              ``fsc_axi_slave``         AXI4-Lite slave on ``ctl_clk``
top              ``fsc_loader``            core side of the AXI bridge, program and frame loads
top              ``fsc_shot``              shot trigger, start and stop, shot counters
================ ========================= =============================================================

Memories, clock gates and synchronizers sit behind wrappers:
``fsc_program_bank``, ``fsc_frame_bank``, ``fsc_clock_gate``,
``fsc_reset_sync`` and ``fsc_sync``.

Pipeline
--------

A partition's pipeline has six stages from fetch to descriptor. The PC drives
both program banks' address pins, and the registered bank bit steers the read
data into the instruction register (IR). The IR's frame field is the frame
memories' read address. The frame read data register, the frame update
register and the descriptor register follow, and the crossbar's generator port
register at the top is the last stage. The feedforward table of the interface
document lists the ten edges from a readout result to its first conditioned
descriptor. No stage may be added to that path.

A taken branch costs one bubble, because the fall-through fetch issued in the
same cycle is discarded. Branches, ``WAIT`` and the measurement interlock
hold the IR and send bubbles down the pipeline. A full descriptor register
that cannot transfer, or a ``PLAY`` that finds no free tone slot, holds the
whole pipeline from the IR to the descriptor register in one step. The
memories keep their read data while their enable is low, so a held stage
keeps its data without a re-read, and the forwarding distances below stay
valid.

Frame forwarding
~~~~~~~~~~~~~~~~

The frame write port is written from the update register one edge after the
update, so an update is invisible to the memory for three reads after its own.
A read on the write's own edge returns an undefined word from the two-port
macro, so it must never be used.

========= ================================================ ==========================================
Distance  Where the newer value is taken                   When the compare is made
========= ================================================ ==========================================
1         update register, inside the one-cycle loop       in the loop, on the registered index
2         update register, at the read data register input one cycle early, on registered indices
3         last-written register (index and value)          one cycle early, on registered indices
4 or more the memory                                       --
========= ================================================ ==========================================

Newer values win over older ones. At shot start a 256-bit written-this-shot
vector is cleared, and every write from the update register sets the frame's
bit. When the frame unit reads a frame for an instruction and the frame's bit
is clear, it gives phase 0 and detuning 0 with the stored frequency.

Memories
--------

The SRAM release withdrew the single-port 1024x16, 1024x32, 1024x64 and
2048x64 shapes. The architecture had one 1024x64 program memory per partition,
so each program memory is rebanked onto two ``RM_IHPSG13_1P_512x64_c2_bm_bist``.

================== ==================================== ============= ================= =================
Instance           Macro                                Per partition Size (um)         Clock to data,
                                                                                        slow corner
================== ==================================== ============= ================= =================
program bank 0, 1  ``RM_IHPSG13_1P_512x64_c2_bm_bist``  2             784.48 x 191.34   6.48 ns
frame low, high    ``RM_IHPSG13_2P_256x32_c2_bm_bist``  2             702.83 x 136.97   5.32 ns
================== ==================================== ============= ================= =================

There are 16 macros, none at the top.

Rebanking
~~~~~~~~~

PC bit 9 selects the bank. Both banks receive the same row address
``PC[8:0]`` on every fetch, and only the addressed bank is enabled. The bank
bit is registered with the address, and that register selects the read data
into the IR with a single 2-to-1 mux. A taken branch therefore drives one
next-PC value to both address buses in the cycle of the redirect, and the
branch redirect and the feedforward latency stay exactly as the architecture
set them: one cycle and ten cycles.

The fields that the branch path reads (opcode, condition qubit, polarity and
target) are placed in instruction bits 21 to 43. Their data pins lie next to
the address pins in the middle of the macro's pin edge, which keeps the loop
from the IR through the condition selects to both address buses short.

The frame low bank holds the phase and detuning bits 7:0, and the high bank
holds the frequency and detuning bits 15:8. Port B reads and port A writes.
Every wrapper ties ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs off.

The flow never loads a withdrawn shape. ``make kit`` writes a run-time copy of
the kit's platform under ``build/`` without them, adds the two-port views, and
every later step loads only that copy. ``make check-withdrawn`` fails if a
withdrawn name appears in any view that the flow loads or in any netlist.

Clocks, resets and modes
------------------------

``clk`` (8.333 ns) and ``ctl_clk`` (16.666 ns) are both input ports. The
chip's clock generator divides ``clk`` by two and delivers both with rising
edges aligned at the block's pins. The constraints create both clocks with a
rising edge at 0 and time every path between them. Both clock trees are built
to the same mean insertion delay.

The core domain cannot tell which ``clk`` edge carries a ``ctl_clk`` edge, so
every signal between the domains is a level request and acknowledge pair,
and each side acts once on a change. The AXI bridge uses a four-phase
handshake. After a core reset the loader arms only once it has seen the
request low, so a request left high across the reset is never carried out.

Each reset is asserted and released through a two-stage synchronizer in its
own domain. Paths between the domains and into the memories are timed, not
synchronized, so a reset must change their flip-flops only at a clock edge. An
asynchronous assertion could clear a request flop inside the other domain's
setup window, or a memory's address and enable in the middle of a write.
The core-in-reset flag reaches ``ctl_clk``
through a two-stage synchronizer. The flag is stretched by two ``clk`` cycles
after the core reset is released, so that a ``ctl_clk`` edge always sees it.
The loader also waits for its own flag to fall before it arms. After a short
reset the flag reaches the AXI slave only once the core is out of reset, and
the slave can raise a request on the flag's old value until then. That request
is high by the time the flag falls, and the loader lets it go until the slave
has ended it with SLVERR. The synchronizer has no reset, so that ``STATUS``
shows the core's state across a control reset too.

The design has full scan with clock gating. Every flip-flop is a scan
flip-flop, and clock gates are ``sg13g2_slgcp_1`` cells whose test enable is
``test_mode``. In the ``shift`` mode ``scan_en`` and ``test_mode`` are held at
1, both clocks run at 25 MHz, and ``test_mode`` bypasses the reset
synchronizers. Each partition has four chains, and the top has sixteen. Top
chain *k* passes through chain *k* mod 4 of partition *k* div 4 and a share of
the top's own flip-flops.

Clock distribution
~~~~~~~~~~~~~~~~~~

Each level's ``clk`` distribution is built by the flow's own clock script
(``flow/lib/clock.tcl`` with each level's ``clock.tcl``). The tree builder
only builds the small trees below the taps and the clock gates, with
``sg13g2_buf_16`` above the leaves and ``sg13g2_buf_8`` leaves of at most
eight sinks, the cells' fanout limit. A buffer of either kind adds 0.10 to
0.15 ns at the slow corner (1.08 V, 125 C), and a tree of 100 to 350 sinks
has three to five levels.

The partition's sinks are 2,006 flip-flops, 24 clock gates and six SRAM
clock pins. No vertical layer crosses a bank, so the flip-flops and SRAM
clock pins of each bank channel hang on a tap at the channel's east mouth,
20 um inside it. The other sinks fall in 300 um bins, with one tap for a
bin's flip-flops and one for its clock gates, since a gated branch arrives a
gate and a tree level later. The 12 taps hang on a trunk of
``sg13g2_buf_16`` stations, 300 um apart: the first at the clock port, three
up the east side of the macro column 35 um from it, and two west along the
port band. A trunk segment adds about 0.15 ns and a tap's tree 0.4 to 0.7
ns.

The top's sinks are 2,568 flip-flops and lockup latches, 23 clock gates and
the four partitions' clock pins. The strip's sinks fall in 400 um bins
along x, with a flip-flop tap and a gate tap for each bin, and each
partition's pin gets a tap 15 um inside the strip. The trunk runs from the
port along the middle of the strip (y = 1,459 um) to the die's centre, three
stations 400 um apart and a hub, about 1,290 um in all. From the hub one
branch feeds the partitions' taps and a second the strip's taps, each with
stations every 400 um to the west and the east, so that both ends of a
branch lie within about 1,300 um of the hub. ``ctl_clk`` keeps the tree
builder's tree from its port, with buffers in series at its root up to
``clk``'s mean insertion delay.

A partition's registers are clocked a partition tree's latency after its
clock pin. The top takes that latency from the partition's slow timing view,
as the mean of the view's earliest and latest register (the min and max
clock tree paths), and counts a partition pin's arrival with it. Every
branch is then balanced to the latest branch's mean arrival by chains of
delay buffers, about 0.1 ns each: first the strip's branch at its root by
what all of its taps lack, then each tap by what all of its gated branches
lack, and each gate by what its own registers still lack. Arrivals are
measured as the constraints measure them for the port budgets, the mean of
the early and late arrival at the slow corner.

The latest branch sets the insertion delay. In the partition it is a port
band tap at the west end, about 1.8 ns from the port on placement
parasitics. At the top it is the partitions' registers: their pins arrive
about 1.6 ns after the port, and their own trees add about 1.9 ns, so the
strip's registers are clocked about 3.4 ns after the port. The branches'
means then lie within one delay buffer of each other, and each tap's tree
spreads its registers by 0.01 to 0.13 ns, which leaves about 0.2 ns of
spread at each level on placement parasitics. The routed layout adds the
router's detours round the bank column, which the placement estimate does
not see.

Timing budgets
--------------

The targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps.

======================== ================================================ ==============
Path                     Derivation                                       Budget
======================== ================================================ ==============
``clk`` uncertainty      3% of 8.333 ns                                   0.25 ns
``ctl_clk`` uncertainty  3% of 16.666 ns                                  0.50 ns
``shift`` uncertainty    3% of 40 ns                                      1.20 ns
readout capture          8.333 - 5.4 input delay - 0.25                   2.68 ns
program read             6.48 x 1.05 = 6.80 ns; 8.333 - 0.25 - 6.80       1.28 ns left
frame read               5.32 x 1.05 = 5.59 ns; 8.333 - 0.25 - 5.59       2.49 ns left
frame loop               compare, forward mux and 24-bit add              about 4 ns
branch                   IR, two 256-to-1 selects, next-PC mux, both      about 4.5 ns
                         address buses
partition port           top share 5.0 ns, partition share 3.0 ns         8.0 ns of 8.083
======================== ================================================ ==============

Every partition port is registered inside the partition. The partition's
constraints give each input and output a 5.0 ns external delay, which leaves
3.0 ns inside the partition.

Floorplan
---------

Partition
~~~~~~~~~

The macros take 2 x 784.48 x 191.34 + 2 x 702.83 x 136.97 = 492,736 um2. The
plan estimated the cells at 330,000 um2 (16,000 cells of about 20 um2 after
scan, tree and repair), which gave 1.58 mm2 and an outline of about 1,300 x
1,220 um at 52% utilization. The first synthesis gave 9,215 cells, so the
outline is derived from the synthesized cell area instead. The floorplan
script takes the synthesized cell area (201,905 um2) grown by 30% for scan,
clock tree and repair, and the macro area, at 52% utilization with a core
height of 0.94 times its width. That gives a core of 1,243.2 x 1,171.8 um and
a die of 1,263.4 x 1,194.5 um (1.06:1, 1,509,060 um2), inside the outline's
limit of 1,520,000 um2. Utilization counts standard cells without fill, plus
macros, over the core, and is held to 52 +/- 1.5% on the finished database.
Placement brings it to 48.7%, and the clock tree, hold buffers, repair and
diodes to about 51.2% at sign-off; ``make check-floorplan`` checks both the
placed figure, projected to sign-off by a growth of 21%, and the finished one.

In its own frame, a partition has every port on the south edge, with results
and loads at the west end and the descriptor at the east end. The program
banks and the frame banks sit in one column on the west side, 784 um wide,
above a port band of 180 um that holds the 512 result port flip-flops and
the condition selects. Each pair faces itself across a channel. No vertical
signal layer crosses a macro, so every wire of a channel leaves by its east
mouth. The program channel carries about 146 such wires (the load data, the
instruction register's outputs, the row address and the enables), and at
3.57 tracks per um on Metal3 and Metal5 it is 90 um wide, with cells held to
a fifth of its area during global placement. The frame channel is 60 um. The
two pairs are 20 um apart, and each macro has a keep-out of 10 um.
Each pair faces itself across a channel, one bank R0 and the other MX, so that
the same data bit of both banks lies at the same x, and the bank mux and read
data register sit between them. The program pair is nearer the port edge,
because the branch needs the results, and the frame pair is above it. The
scheduler and tone slots take the east column, and the descriptor register sits
at the east end of the port edge. The result port register and both 256-to-1
condition selects sit in the band along the port edge.

Top
~~~

The partitions sit in a 2 x 2 array around a central strip that runs from the
west edge to the east edge, so that results and descriptors both flow west to
east along it. The north row (``u_part0`` west, ``u_part1`` east) is placed R0
and the south row (``u_part2``, ``u_part3``) MX, so every partition has its
ports on the edge that faces the central strip. The plain channels between the
two partitions of a row are 40 um wide.

The central strip is sized from the wires that cross it at its busiest cut,
the channel between the west and east columns: the 512-bit result bus, two
descriptors of 104 wires from the west column, and 96 load and control wires,
816 in all. Metal3 and Metal5 run horizontally at a pitch of 0.42 um, and at
the global-route adjustments of 0.5 and 0.15 they give 3.21 tracks per um.
With the crossing wires allowed 80% of those tracks, the strip would be
317.5 um tall, but the strip's own write and crossbar wiring at its two ends
then overflowed the global route, so the crossing wires are allowed 60%. The
floorplan script counts them from the partition's pins: 974 with the
tone-slot start report (512 result, 232 descriptor, 230 load and control
wires), which gives a 506.5 um strip. With
partitions of 1,263.4 x 1,194.5 um the die is 2,586.7 x 2,918.2 um (1.13:1,
7,548,600 um2), inside the outline's limit of 7,620,000 um2. Channels are
39.84 um (40 um rounded down to the site grid).

The readout capture flip-flops sit within 50 um of their pins at the west end,
with the latest-result register next to them, then the AXI slave, loader and
shot timer in the middle, and the crossbar at the east end. The 816 generator
port registers need about 59,000 um2 of rows, four times what a 50 um band of
the strip holds, so they form an array about 350 um deep at the east edge.
Their outputs leave straight from the flip-flops with 4.3 ns to spare for the
wire, so the depth costs no timing.

=========== ======================================================================
Edge        Ports
=========== ======================================================================
west        ``rdo_*``, ``clk``, ``rst_n``
east        ``gen_*``, line 0 northmost
north       ``s_axi_*``, ``shot_*``, ``ctl_clk``, ``ctl_rst_n``
south       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=========== ======================================================================

Power and routing
-----------------

Partitions route signals on Metal1 to Metal5 and build their grid on Metal1
rails, Metal5 horizontal straps and TopMetal1 vertical straps, which are the
block's supply pins. Metal5 straps cross every SRAM to reach its Metal4 supply
pins. The top routes signals up to TopMetal1 and puts its power on TopMetal2,
which joins the partitions' TopMetal1 pins. The static drop limit of 3% (36 mV)
per rail is shared as 1.5% in the partition and 1.5% at the top, because the
drops of the two levels add.

ECO provisions
--------------

Both levels carry spare cells, so that a late change can be made in metal
alone. The spares are placed in clusters, and every cluster holds the same
mix. The mix is taken from the changes that this design is likely to need.

=================================== ============================================================
Change                              Cells
=================================== ============================================================
a read-mux bit                      ``sg13g2_mux2_1``, or an ``sg13g2_a21oi_1`` and an inverter
a sticky status flag                ``sg13g2_sdfrbpq_1``, ``sg13g2_o21ai_1``, ``sg13g2_nand2_2``
                                    and two ``sg13g2_inv_2``
a counter clear or compare bit      ``sg13g2_xor2_1`` and ``sg13g2_nor2_2``
an enable term                      ``sg13g2_nand2_2`` or ``sg13g2_nor2_2`` and an inverter
slew and hold repair                ``sg13g2_buf_4`` and ``sg13g2_dlygate4sd3_1``
=================================== ============================================================

A cluster therefore holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, one
each of ``sg13g2_nor2_2``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``,
``sg13g2_dlygate4sd3_1`` and ``sg13g2_sdfrbpq_1``, and four ``sg13g2_tielo``,
16 cells and 221.4 um2 in all. The scan flip-flop has an asynchronous reset,
as every control register of the design does.

Every register of a level must lie within 200 um (Manhattan, cell centre to
cluster centre) of a complete cluster, so that a change never needs a long
wire to reach its spares. The placement script covers the registers at a
reach of 175 um, which leaves 25 um for legalization, and then adds clusters
where the registers are densest until the spares take 2% of the cell area
that placement is expected to grow to. Clusters are placed region by region
from the registers of each unit: in the partition the fetch unit, the
scheduler, the frame unit and the load and status control, and at the top
the AXI slave, the shot unit, the readout capture, the crossbar and the
loader. Registers that no region names get clusters of their own. No cluster
is placed in the partition's empty north band, since no register is there.

=========== ========= ========= ============= ===================
Level       Clusters  Cells     Area (um2)    Largest reach (um)
=========== ========= ========= ============= ===================
partition   28        448       6,198         178.5
top         41        656       9,076         169.0
=========== ========= ========= ============= ===================

The table gives the figures that the floorplan checks (``make
check-floorplan`` and ``make check-floorplan-top``) print for the release
1.2 base. At placement the spares take 2.86% of the partition's and 2.75%
of the top's own standard-cell area, and at the finished database 2.42%
and 2.36%, since the repairs and the clock tree add cells.

The spares are created after global placement and before any repair, at a
free place within 30 um of the wanted one where they displace the least
logic, and are fixed there (``FIRM``) and marked ``dont_touch``, so that no
repair, resizing or buffer removal touches them. A cluster in a narrow
channel is packed into more rows. Every input is tied low through a tie cell
of at most seven loads, within the cells' fanout limit of 8, and every output
is left open. A spare flip-flop has its clock, reset, data, scan input and
scan enable tied low, so it holds 0, stays off the clock tree and is not in
a scan chain. A flip-flop that an ECO takes gets its clock, reset and scan
enable from the nearest leaf net of the ``clk``, ``rst_n`` and ``scan_en``
trees that drives fewer than eight loads, and its own output as scan input.
It so keeps its value through a shift, every input pin of it is timed, and
it stays out of the chains, which the scan shift check allows for spares by
name. Spares are counted
apart from the design's own cells. The sign-off command needs no setting for
them.

An ECO is made on the finished database. Spares are taken from the nearest
cluster with enough free cells, their inputs are freed from the tie nets and
connected, and only the nets whose pins changed are routed. Every other net
is held as fixed special wiring, shape for shape, while the detailed router
runs, and gets its own wire back afterwards, so the router neither moves nor
reads it. No cell is added, removed, moved or resized, and the fill stays.
