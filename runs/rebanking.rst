Rebanking of the program memory
===============================

The SRAM release withdrew the single-port 1024x64 shape that the architecture
had for each partition's program memory. Each program memory is rebanked onto
two ``RM_IHPSG13_1P_512x64_c2_bm_bist``, selected by PC bit 9. Both banks
receive the row address ``PC[8:0]`` on every fetch, only the addressed bank
is enabled, and the registered bank bit steers the read data into the
instruction register through one 2-to-1 mux. The one-cycle branch redirect
and the 10-cycle feedforward path stay as the architecture set them.

Latency figures
---------------

The figures below are counted at the block's ports by the top-level
testbench (``tb/fsc_top_tb.sv``). Each feedforward sample presents one result
on ``rdo_*`` with a ``BR`` already waiting, and counts the cycles to the first
conditioned descriptor on ``gen_*``. The requirement is 10 cycles at most. A
waiting ``MEAS`` sample counts the cycles from its result to the ``MEAS``
descriptor, and the testbench fails any that is not exactly 9.

Both columns come from the ``latency`` step of the release run of release
1.1 (commit 4461cc3, release.rst), which runs the latency target of
``tests/latency.mk`` on the released RTL (frozen at commit 740bfe8, with no
local change under ``rtl``, ``tb`` or ``tests/cases``) and on the final
netlists that the run's sign-off exported:

.. code-block:: text

  make latency LATENCY_TOP_NETLIST=build/signoff_top/full/layout/final.v \
    LATENCY_PARTITION_NETLIST=build/signoff_partition/full/layout/final.v

The target builds the testbench with Verilator once on the RTL and once on
the netlists, and runs the cases ``feedforward``, ``branch``, ``measure`` and
``workload`` on each build, one run per case, at the 8.333 ns clock. Every
run starts from random register and memory values (``+verilator+rand+reset+2
+verilator+seed+1``). The figures are then read from the runs' logs, and the
target fails if a run does not end in ``BENCH PASS``, if a latency or
``FIGURE`` line does not parse, or if a case lacks the figure it is run for.
``make -f tests/latency.mk latency-selftest`` cuts the feedforward log short
in its fifth latency line and expects the extraction to fail. It failed on
the cut line, on the lost ``ff_latency_cycles`` figure and on the lost
verdict.

=============================================== ======== ================ ================
Case                                            Samples  Released RTL     Gate level
=============================================== ======== ================ ================
feedforward, branch taken                       322      10 in every case 10 in every case
feedforward, branch untaken                     317      9 in every case  9 in every case
waiting ``MEAS`` released by its result         1,540    9 in every case  9 in every case
sustained workload, 4,400-cycle window          17,600   480.02 M gates/s 480.02 M gates/s
=============================================== ======== ================ ================

The samples are the latency lines of all four runs (feedforward 35 taken and
37 untaken, branch 269, 261 and 768 ``MEAS``, measure 18, 19 and 772), and
the counts are the same at both levels. They are the same as on the
netlists of the release runs of d6f1320 and of release 1.0 (7b1f8c4). The earlier figures of commit
2374c0d pooled all twelve runs of the sign-off bench, so their sample counts
were larger, at the same cycle counts. Apart from Verilator's closing
summary, the gate-level logs match the RTL logs line for line:

.. code-block:: text

  feedforward partition 0, branch untaken: result in cycle 11991, descriptor in cycle 12000, 9 cycles
  feedforward partition 0, branch taken: result in cycle 12007, descriptor in cycle 12017, 10 cycles
  measurement wake-up partition 3: result in cycle 25456, MEAS descriptor in cycle 25465, 9 cycles
  window of 4400 cycles from cycle 114356: 17600 gates, 32 concurrent tones at most
  FIGURE mgates_per_s 480.02

The testbench prints no count for a branch on its own. At both levels a
taken branch adds exactly one cycle to the feedforward path (10 against 9).
The branch run takes and skips branches on both banks, across PC 511 to 512
and 1023 to 0, and checks each descriptor against the cycle that the model
gives it, in which a taken branch or jump costs one cycle without an
instruction. 1,344 of the case's 1,358 expected descriptors are allowed no
slack (``tests/cases/branch_descs.hex``), so one cycle more or less behind a
taken branch fails the run. It ended in ``BENCH PASS`` at both levels. The
workload run crosses the PC wrap from 1023 to 0 with no bubble, placing four
gates in every cycle of its window.

The gate-level build reads the netlists that the sign-off command exported
from the release run's finished databases, ``fsc_top`` (26,114 instances,
the four partitions among them) and ``fsc_partition`` (14,338 instances, its
four SRAMs among them, under all four partition instances of the top). They are that run's ``finish`` netlists without the filler
cells. The standard cells are modelled from the kit's typical Liberty
without delays, as in the scan shift check, and both SRAMs by the kit's
behavioural Verilog. The gate-level figures therefore show the netlists'
function and not their timing, which the next section covers, and in both
columns the program read takes the kit model's single cycle. The netlists'
reset synchronizers start at random values, so the testbench releases both
resets for eight cycles before it asserts them, which drives an edge onto
every reset pin. No output is checked before the reset has acted. On the
netlists of d6f1320 a second pass of the gate-level build with
``+verilator+seed+2`` gave the same figures; it was not repeated on the
release netlists. Every case was observed at gate level.

Timing of the rebanked paths
----------------------------

Two paths carry the rebanking. The program read (6.48 ns clock to data, 6.80
ns with the 5% derate) leaves 1.28 ns for the bank mux and the instruction
register's setup, so the instruction register's hold is done by a clock gate
and its input is the bank mux alone. The branch redirect carries the
registered result, both 256-to-1 condition selects and the next-PC mux to
both banks' address and enable pins in one cycle. It is the partition's worst
path after placement, at -0.022 ns before the clock tree and +0.015 ns after
it (partition_placement.rst).
In the layout of release 1.1 the partition's worst setup path runs from the
instruction register (``instruction[41]``) to the instruction register's
clock gate, at +0.301 ns, and its worst hold path from the load data input
(``ld_wdata_i[26]``) to its register, at +0.057 ns (the release run's
partition sign-off). In release 1.0 they ran to the lower program bank's
``A_MEN`` (+0.215 ns) and to a frame bank's data pin (+0.025 ns).
