Zippeite-FSC integration notes
==============================

Zippeite-FSC is delivered as one hard block, ``fsc_top``, that holds four
copies of the hard partition ``fsc_partition`` in a 2 x 2 array around a central
strip. Readout results enter at the west end of the strip and descriptors
leave at its east end, the AXI4-Lite slave is reached through the north
channel between the partitions, and the scan ports through the south one. The
ports and registers are specified in the interface document (*Zippeite-FSC
interface*), and the structure and budgets in the specification
(*Zippeite-FSC specification*). These notes give what you need to place,
clock, reset, power, test and time the block in your chip.

The layouts described here are those of release 1.1, made by the release
run of commit 4461cc3, that is ``make signoff`` in a clean checkout
(``runs/release.rst``). Each figure names the step of that run that gave it:
the top's finished database and clock stage log, the sign-off runs of both
levels, ``make integration-figures``, ``make flat-timing``, the scan shift
checks and ``make handoff``.

Release 1.2: ECO 1 and spare cells
----------------------------------

The hand-off of release 1.2 is the ECO 1 layout of both levels. ECO 1 was
made in metal alone on the release 1.2 base: every cell, its place and the
fill are the base's, and only Metal1 to Metal5 and Via1 to Via4 differ
(``runs/eco1.rst``). The outline, pins, pin order, power pins and clock
trees are those of the base, and the partition's LEF pins are the base's
shape for shape.

- Software tells the parts apart by ``ID``: 0x46534302 (revision 2) is the
  ECO 1 layout, 0x46534301 the base and every earlier release.
- Each partition's ``STATE`` bit 1 is a sticky stall flag, set by a
  descriptor held against a low ready on its generator port and cleared by
  a shot start or the core reset (interface document, Core-domain registers
  and memories).
  A driver that wants to know whether a shot lost time to a slow generator
  reads it after the shot's end. It reads 0 after a core reset.
- The flag's flip-flop is in no scan chain. It keeps its value through a
  shift, and its stuck-at faults are not covered by the chains.
- Spare cells for later metal-only changes: each partition holds 28 spare
  clusters and the top 41, each of two ``sg13g2_inv_2``, two
  ``sg13g2_nand2_2``, one each of ``sg13g2_nor2_2``, ``sg13g2_a21oi_1``,
  ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
  ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_sdfrbpq_1``, with
  their tie cells. ECO 1 took six cells of ``spare_frame_0`` in each
  partition and six of ``spare_axi_0`` at the top; every other cluster is
  complete. Spares are named ``spare_<region>_<n>_<cell>_<k>``, fixed,
  ``dont_touch``, inputs tied low, outputs open, and their flip-flops are
  clocked by nothing (doc/specification.rst, ECO provisions). A timing
  tool reports the unused spare flip-flops as unclocked registers; that is
  expected.
- The spare cells take 2.42% of the partition's and 2.36% of the top's own
  standard-cell area, and are counted apart from the design's own cells.

Outline and pins
----------------

The block is 2,586.72 x 2,918.16 um, and each partition 1,263.36 x
1,194.48 um. The lower left corners of ``u_part0`` and ``u_part1`` are at
(10.08, 1,712.34) and (1,313.28, 1,712.34) in the north row, and those of
``u_part2`` and ``u_part3`` at (10.08, 11.34) and (1,313.28, 11.34) in the
south row, which is mirrored about the x axis. The strip runs from
y = 1,205.82 to 1,712.34 um, and the channel between the partition columns
from x = 1,273.44 to 1,313.28 um. All signal pins lie on the strip's two ends
or in the mouths of that channel. The table gives the pins of the top's
finished database (``build/fsc_top/finish/fsc_top.odb``), which the LEF
written by ``make handoff`` repeats. The floorplan and pin placement have
not changed since commit 9e18da7. Spans are given between pin
centres.

======= ==================================== ============================= ======================== =====================================================
Edge    Ports                                Layer and pin shape           Span along the edge (um) Order
======= ==================================== ============================= ======================== =====================================================
west    ``rdo_*``, ``clk``, ``rst_n``        46 on Metal3, 1.0 x 0.2 um    y 1,224.72 to 1,697.22,  north to south: lane 0 (``rdo_valid_i``, ``rdo_ack_o``,
                                                                           10.5 um pitch            ``rdo_value_i``, ``rdo_qubit_i`` bits 0 to 7), lane 1,
                                                                                                    ``clk`` (y 1,466.22), ``rst_n``, lane 2, lane 3
east    ``gen_*``                            824 on Metal3, 0.72 x 0.2 um  y 1,225.98 to 1,692.18,  eight bands of 42.8 um, line 0 northmost, each holding
                                                                           0.42 um pitch            its line's 103 pins in the pin placer's order
north   ``s_axi_*``, ``shot_*``,             83 on Metal2 and 39 on        x 1,273.92 to 1,313.28,  the pin placer's order (``ctl_rst_n`` at x 1,274.88,
        ``ctl_clk``, ``ctl_rst_n``           Metal4, 0.2 x 0.72 um         0.48 um pitch per layer  ``ctl_clk`` at x 1,311.36)
south   ``scan_en``, ``test_mode``,          34 on Metal2, 0.2 x 0.72 um   x 1,273.44 to 1,300.80,  the pin placer's order, ``scan_en`` and ``test_mode``
        ``scan_in``, ``scan_out``                                          0.48 um pitch            westmost
======= ==================================== ============================= ======================== =====================================================

The generator bands start 63.0 to 63.4 um apart, except those of lines 3 and
4, which abut (line 3 from y 1,459.08 to 1,501.92 um and line 4 from 1,415.82
to 1,458.66 um).

Take the order within the generator bands and on the north and south edges
from the LEF, because it follows no bit order. The LEF obstructs Metal1 to
TopMetal2 over the whole outline, so you cannot route over the block.

Place the readout discriminators to the west, because the readout inputs
arrive 5.4 ns into the cycle and leave 2.68 ns to the capture flip-flops.
Place the line generators to the east in the lines' order, the AXI master to
the north, and the test controller to the south.

Clocks
------

``clk`` (120 MHz, 8.333 ns) enters on the west edge and ``ctl_clk``
(16.666 ns) on the north edge. You generate ``ctl_clk`` by dividing ``clk`` by
two outside the block and deliver both with their rising edges aligned at the
block's pins. The block does not depend on which ``clk`` edge carries a
``ctl_clk`` edge, because every signal between the domains is a level request
and acknowledge pair, but it times all paths between them. Both constraint
files create the two clocks with their rising edge at 0 on the pins, so
sign-off assumed no offset between them. An offset at the pins comes straight
off the hold slack of the paths between the domains.

The block balances both trees to the same mean insertion delay at the
clock stage. Once routed, ``ctl_clk``'s registers are clocked 0.096 ns after
``clk``'s at the slow corner, and what remains between them is already
inside the slacks below. Both ``clk`` pins, the block's and each
partition's, drive one ``sg13g2_buf_16`` at the pin, the root of a trunk that
the flow builds (*Zippeite-FSC specification*, Clock distribution), so the
block's ``clk`` pin loads little more than that buffer.

=============================================== =========== =========== ==============================================
Figure                                          Slow corner Fast corner Run
=============================================== =========== =========== ==============================================
``clk`` mean insertion delay at the tree        3.435 ns    1.612 ns    top clock stage log
                                                                        (``build/fsc_top/clock/clock.log``)
``ctl_clk`` mean insertion delay at the tree    3.463 ns    1.553 ns    same
``ctl_clk`` less ``clk`` at the tree            +0.027 ns   -0.059 ns   same
``clk`` mean register arrival, routed           3.179 ns    1.374 ns    top sign-off run
``ctl_clk`` mean register arrival, routed       3.275 ns    1.368 ns    same
hold slack from ``clk`` to ``ctl_clk``          0.240 ns    0.085 ns    ``make integration-figures``
                                                                        (``build/integration/figures.txt``)
hold slack from ``ctl_clk`` to ``clk``          0.410 ns    0.089 ns    same
``clk`` pin capacitance                         0.0204 pF   0.0219 pF   Liberty views of ``make handoff``
                                                                        (estimates, see Views)
``ctl_clk`` pin capacitance                     0.0220 pF   0.0185 pF   same
=============================================== =========== =========== ==============================================

The hold slack from ``clk`` to ``ctl_clk`` is the most that ``ctl_clk`` may
lag ``clk`` at the pins, and the hold slack from ``ctl_clk`` to ``clk`` the
most that it may lead. Both are the same in the shift mode. Keep the offset
between the two pins well inside the
fast-corner figures, and time the paths between the domains at chip level
with both clocks propagated from their common source.

Port budgets count from the clock as the block's registers see it, that is
from the mean insertion delay after the edge at the pin (see Port budgets).
Balance your tree so that the registers that talk to the block are clocked
that much after the block's clock pins, or take the difference out of the
budgets.

In the shift mode both pins carry the same 25 MHz test clock, not a divided
one, with rising edges aligned.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low and may change at any time. Each passes a two-stage
synchronizer in its domain whose stages have no asynchronous clear, so its
clock must run while the reset is low. Hold each pin low for at least three
cycles of its clock. The reset takes effect at the second rising edge of its
clock after the pin falls and is released at the second rising edge after the
pin rises.

=========================== ===========================================================================
Reset asserted alone        Effect
=========================== ===========================================================================
``rst_n``                   Clears the core-domain control registers in the top and the four
                            partitions: PCs and pipeline valids, the latest-result register, shot
                            state and counters, ``SHOT_LENGTH``, ``LINE`` tables, tone slots and
                            crossbar buffers. Data registers that a valid qualifies keep their values.
                            A running shot is abandoned and descriptors in flight are lost. Program
                            and frame memories keep their contents. ``rdo_ack_o``, ``gen_valid_o`` and
                            ``shot_busy_o`` stay low and readout results are dropped. The AXI slave
                            keeps running, ``STATUS`` bit 0 reads 1, and a core-domain access
                            returns SLVERR until the bit falls, at the fourth or fifth ``ctl_clk`` edge
                            after ``rst_n`` rises.
``ctl_rst_n``               Clears the AXI slave, whose ready and valid outputs stay low. The core keeps
                            running its shot. A core-domain access that the core has already taken
                            completes in the core, and its response is lost. The slave takes accesses
                            again two ``ctl_clk`` edges after ``ctl_rst_n`` rises. ``STATUS`` bit 0
                            shows the core's state throughout.
=========================== ===========================================================================

The functional constraints bound the wire from each reset pin to its first
synchronizer stage by one period of its clock (8.333 and 16.666 ns) and skip
its hold. ``make integration-figures`` left 4.133 ns (``rst_n``) and
12.690 ns (``ctl_rst_n``) on these bounds at the slow corner. With
``test_mode`` high
both resets bypass their synchronizers and act from the pin. The shift
constraints bound them by one shift period (40 ns), so your tester must move
them only between shift cycles.

Gate-level simulation
~~~~~~~~~~~~~~~~~~~~~

If you simulate the netlists from random register values, release both resets
for eight ``clk`` cycles before you first assert them. The synchronizers'
stages can start low, so the partitions' reset can already be low at time
zero, and a clock-gated register then sees neither a clock nor a reset edge
and keeps its start value. The release drives each synchronizer's output high,
so that the assertion reaches the registers' reset pins as an edge. The
block's testbench does the same in its 24 gate-level runs.

Port budgets
------------

External delays count from the clock pin of the block register whose
insertion delay is nearest the mean of its clock (``at_mean_arrival`` in the
constraint files). Inputs are driven by ``sg13g2_buf_4`` and outputs load
20 fF in both modes. Setup uncertainty is 3% of the period (0.25 ns on
``clk``, 0.50 ns on ``ctl_clk``), hold uncertainty 50 ps, and cells and wires
carry 5% derates. The slacks are the worst over the group's inputs and
outputs, from ``make integration-figures``, which times the top's sign-off
netlist and parasitics in OpenSTA with the partitions' timing views. For the
outputs, the top's sign-off run gives a worst setup slack of +1.498 ns
(slow) and a worst hold slack of +0.128 ns (fast) over all groups.

============================== =========== ============== ============== =========== ===========
Ports, functional mode         Clock       Input delay,   Output delay,  Setup slack Hold slack
                                           min to max     min to max     slow        fast
============================== =========== ============== ============== =========== ===========
``rdo_*``                      ``clk``     0.1 to 5.4 ns  0.0 to 5.4 ns  1.252 ns    0.204 ns
``gen_*``                      ``clk``     0.1 to 3.75 ns 0.0 to 3.75 ns 0.361 ns    0.129 ns
``shot_*``                     ``clk``     0.1 to 3.3 ns  0.0 to 3.3 ns  2.971 ns    0.203 ns
``s_axi_*``                    ``ctl_clk`` 0.1 to 8.3 ns  0.0 to 8.3 ns  3.559 ns    0.127 ns
``scan_*``, ``test_mode``      ``clk``     0.1 to 4.0 ns  0.0 to 4.0 ns  1.494 ns    0.191 ns
============================== =========== ============== ============== =========== ===========

In the functional mode ``scan_en`` and ``test_mode`` must be low, and the
constraints hold them there by case analysis. In the shift mode both clocks
run at 40 ns with 1.2 ns setup uncertainty, ``scan_en`` and ``test_mode`` are
high, and each port has an external delay of 0.1 to 20.0 ns (inputs) or 0.0
to 20.0 ns (outputs) on its functional clock. The top's sign-off run gave
+14.493 ns setup (slow) and +0.083 ns hold (fast) in that mode. The sign-off
configuration lists the same budgets as ``[[timing.port]]`` entries in
``signoff/fsc_top.limits.toml`` and ``signoff/fsc_top.toml``.

Power
-----

The block's supply pins are 58 VDD and 58 VSS straps on TopMetal2, 10 um wide
at a 50 um pitch, running east to west over the whole width of the die, from
x = 0 to 2,586.72 um. The VSS straps are centred at y = 21.34 + 50\ *k* um and
the VDD straps at y = 36.34 + 50\ *k* um, for *k* = 0 to 57, so that the two
straps of a pair stand 5.0 um apart, as the kit's recommended rule TM2.bR
asks beside a line wider than 5.0 um over a run of more than 50.0 um. Below
them, pairs of 2.2 um TopMetal1 straps every 120 um carry the supplies down to
the Metal1 rails of the strip, and one pair runs the length of the channel in
its middle.
Where the TopMetal2 straps cross a partition they join its TopMetal1 supply
pins (21 per net), and each partition carries a grid of its own on Metal1,
Metal5 and TopMetal1. These figures are read from the top's finished
database and the partition's sign-off run.

TopMetal2 is the kit's top layer, so you join the straps at the die's west
and east edges with straps of your grid on the same pitch and offsets, and
keep your VDD and VSS straps 5.0 um apart or more wherever they run side by
side for over 50 um. Each strap is a pin that reaches both edges, and the LEF
gives it a 2 um long pin shape at each end besides the full strap. The LEF
still obstructs TopMetal2 over the whole outline, so connect to the pin
shapes at the edges and do not route over the block.

The static drop limit of 3% (36 mV) per rail is shared as 1.5% in the
partitions and 1.5% at the top, because the drops of the two levels add.

===================================================== ======== ================ ================ ========================
Level                                                 Limit    VDD              VSS              Run
===================================================== ======== ================ ================ ========================
partition, from its TopMetal1 pins                    1.5%     0.05% (0.65 mV)  0.06% (0.66 mV)  partition sign-off run
top, from the TopMetal2 straps                        1.5%     0.16% (1.94 mV)  0.15% (1.86 mV)  top sign-off run
both levels                                           3%       0.22%            0.21%
===================================================== ======== ================ ================ ========================

The analysis takes 45.12 mW for the block (8.71 mW in each partition) from the
bench's workload, without glitch power, and holds each strap at the ideal
supply over its whole length. Your grid must therefore feed the straps
without adding more than the 1.34% that VDD leaves of the 1.5% top share, or
the rest must come out of your budget. As an estimate, a strap of
2,587 x 10 um has 3.8 ohm end to end at the 0.0145 ohm per square that
sign-off uses, and fed from both ends with 0.65 mA spread evenly along it
(45.12 mW at 1.2 V over 58 straps), its middle drops by about 0.3 mV (0.03%).

Scan
----

The block has full scan with clock gating. Shift with ``scan_en`` and
``test_mode`` high, both resets high, and the same 25 MHz clock on ``clk`` and
``ctl_clk``. Chain *k* runs from ``scan_in[k]`` through chain *k* mod 4 of
partition *k* div 4 and then through a share of the top's flip-flops to
``scan_out[k]``.

============================================ ============================================= ======================================
Figure                                       Value                                         Run
============================================ ============================================= ======================================
chains                                       16                                            ``make scan-shift-top`` in the release
                                                                                           run
flip-flops per chain                         667 to 669 (501 or 502 in the partition, 166  same, with the split taken from the
                                             or 167 in the top)                            flip-flop counts below
flip-flops in all                            10,685 (4 x 2,006 in the partitions, 2,661 in same, and ``make
                                             the top)                                      scan-shift-partition``
lockup latches                               one ``sg13g2_dllrq_1`` in chains 2 and 10,    the finished netlist
                                             where ``clk`` flip-flops pass to ``ctl_clk``
                                             flip-flops
shift period                                 40 ns on both clock pins                      ``constraints/fsc_top_shift.sdc``
shift cycles to fill the longest chain       669, that is 26.8 us                          derived from the chain lengths
============================================ ============================================= ======================================

``make scan-shift-top`` shifts a marker and a pattern through each chain of
the finished netlist without cell delays. The shift timing is the sign-off's
shift mode (see Port budgets). The constraints cover the functional and shift
modes only.

Views
-----

``make handoff`` collects both levels' views from the finished databases and
the sign-off runs into ``build/handoff/`` and fails on a missing one. In the
release run it wrote all 30 files and passed. Check a copy with ``sha256sum -c SHA256SUMS`` in that folder.
The GDS is streamed without dates and the SPEF copies carry a fixed
``*DATE``, so a rebuild of the release commit reproduces every checksum.

======================================= ==================================================================
File under ``build/handoff/``           Content
======================================= ==================================================================
``fsc_top/fsc_top.gds``                 the top with its four partitions, their SRAMs and the standard
                                        cells merged in
``fsc_top/fsc_top.lef``                 the abstract, with the TopMetal2 supply pins and obstructions on
                                        Metal1 to TopMetal2 over the outline
``fsc_top/fsc_top_<corner>.lib``        timing views for ``slow``, ``typ`` and ``fast``, each written in a
                                        session with that corner alone
``fsc_top/fsc_top.v``                   the sign-off netlist, with the partitions as ``fsc_partition``
                                        instances
``fsc_top/fsc_top_<corner>.spef``       the sign-off parasitics for ``slow_1p08V_125C``,
                                        ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``fsc_top/fsc_top_<mode>.sdc``          the constraints of the ``func`` and ``shift`` modes
``fsc_top/fsc_top_<mode>_resolved.sdc`` the same constraints with the port budgets resolved on the finished
                                        layout (``scripts/resolve_sdc.tcl``)
``fsc_partition/``                      the same set for the partition
``kit/``                                the kit set-up script ``kit_setup.sh``, the four withdrawn SRAM
                                        shapes in ``withdrawn_shapes.txt``, the ``MANIFEST`` of platform
                                        files that it linked, replaced, added or left out, and its input
                                        stamp ``platform_inputs.sha256``
``SHA256SUMS``                          checksums of the files above
======================================= ==================================================================

All three corners rest on the SRAMs' Liberty from the kit's SRAM release
(``libs.ref/sg13g2_sram/lib``). The platform's copy of the 512x64 Liberty is
not used, because it gives ``A_DOUT`` a max_capacitance of "6.4e-14" pF.
Load the kit's files, or let ``kit/kit_setup.sh`` build the same run-time
copy of the platform.

======== ==================== ==================== ================================ ================================
Corner   Standard cells       SRAMs                ``fsc_partition_<corner>.lib``   ``fsc_top_<corner>.lib``
======== ==================== ==================== ================================ ================================
slow     ``slow_1p08V_125C``  ``slow_1p08V_125C``  SRAM model of the corner,        estimate: the partitions' view
                                                   extracted wires                  of the corner, the top's
                                                                                    extracted wires
typ      ``typ_1p20V_25C``    ``typ_1p20V_25C``    same                             same
fast     ``fast_1p32V_m40C``  ``fast_1p32V_m55C``  SRAM model 15 C colder than the  same
                                                   cells, extracted wires
======== ==================== ==================== ================================ ================================

The top's timing views time the top's own wires on the extracted parasitics
of its finished database (``flow/fsc_top/abstract.tcl``), as the partition's
do. They model each partition by its own timing view, so they are estimates.
The views of the release run of d6f1320 were written from placement
estimates and differed from extracted ones by up to 0.70 ns; views have been
written from extracted parasitics since. Use these views
to place and plan the chip, and sign it off flat, as ``make flat-timing`` does
for the block (``scripts/flat_timing.tcl``).

#. Read the corner's standard-cell Liberty and both SRAMs' Liberty.
#. Read ``fsc_partition.v`` and then ``fsc_top.v`` with your netlist, and link
   with ``link_design -no_black_boxes``.
#. Read ``fsc_top_<corner>.spef`` under the block's instance, and
   ``fsc_partition_<corner>.spef`` under each of ``u_part0`` to ``u_part3``
   with ``read_spef -path``.

``make flat-timing`` on both levels' sign-off outputs in the release run
gave the following worst slacks.

====== ================ ============ ===========
Mode   Corner           Setup        Hold
====== ================ ============ ===========
func   slow_1p08V_125C  +0.301 ns    +0.240 ns
func   fast_1p32V_m40C  +2.066 ns    +0.068 ns
shift  slow_1p08V_125C  +14.493 ns   +0.240 ns
shift  fast_1p32V_m40C  +17.263 ns   +0.068 ns
====== ================ ============ ===========

The sign-off's slow and fast parasitics take the nominal extraction's
capacitance times 1.12 and 0.88, because the kit's extraction rules are
nominal only.

Note these points when you load the views:

- The files ``<level>_<mode>.sdc`` begin by sourcing the sign-off command's
  ``sdc.tcl`` (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which the
  hand-off does not contain, so they load only where that command is
  installed. Load ``<level>_<mode>_resolved.sdc`` instead. It names as each
  port budget's reference pin the register that ``at_mean_arrival`` picks on
  the finished layout, and needs no ``sdc.tcl``.
- The stream-out merges cells of the same name (``scripts/stream_gds.py``),
  so the top GDS defines each standard and via cell once, and the sign-off's
  DRC and LVS compare it with the database cell by cell.
- The LEF carries no antenna figures, so check antenna on your chip's GDS with
  the block in it.
- Neither level's sign-off checked metal density, so check fill and density
  at chip level.
- None of the shapes in ``kit/withdrawn_shapes.txt`` may appear in any view
  or netlist of your chip. ``python3 scripts/check_withdrawn.py --names
  kit/withdrawn_shapes.txt FILE...`` checks the files you give it.

Open items
----------

The open items are listed in the README's Status section. Two bear on these
notes. Each ECO round routes every net again, so a later change to either
level moves its slacks by more than the round judges. Timed flat, the east
partitions' registers are clocked 0.09 ns before the top's and the west
ones 0.03 ns after, and the top's input hold is repaired 0.1 ns past its
budget to cover that.
