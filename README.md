# Zippeite-FSC

Zippeite-FSC is the frame and sequencing core of a 256-qubit control ASIC on
IHP SG13G2 at 120 MHz. Four hardened partitions (`fsc_partition`) each run a
gate program for 64 qubits out of a program memory rebanked onto two
512x64 SRAMs, update 256 frames of phase, frequency and detuning in two-port
SRAM, and schedule pulse plays onto 12 tone slots. The top (`fsc_top`)
captures readout results into a 256-qubit latest-result register, carries
descriptors to eight line-generator ports, and holds the AXI4-Lite slave,
program load and shot timing. The core retires 480 M gates/s, and a readout
result changes the program flow within 10 cycles.

![Partition and top, drawn from their GDS](runs/fsc_top_gds_small.png)

The top (layout of commit 9e18da7), drawn from its GDS with the four
partitions' own layout in it: the SRAM pairs in each partition's outer
column, the readout, crossbar and generator logic in the central strip, and
the TopMetal2 supply straps across the whole die. The partition alone is in
`runs/fsc_partition_gds.png`. Both pictures are drawn by
`make pictures-gds` (`scripts/layout_picture.py`).

## Targets and results

Figures come from the runs named in the last column, on the commit given.
Figures that rest on the partition's abstract views or on estimated
parasitics are estimates. `runs/signoff.csv`, which `signoff run ... --record`
writes, holds the partition's sign-off figures of 0c7d83a and the top's of
9e18da7, the last top layout that passed every check of its own. The partition's
layout was made at commit 0c7d83a, and the same layout was rebuilt and
signed off with `--release` in a clean checkout of 38dad66. The top's
figures are from its layout of commit 1674ab0 on that partition's views,
whose sign-off failed on two slew pins (runs/top_sixth_pass.rst). The
release run of 570f97e made both levels to sign-off, which failed at each
level on one miss (see Status); the flat-timing and antenna-probe rows come
from that run.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput | 480 M gates/s with 32 tones | 480.02 M gates/s, 32 tones playing | partition sign-off run, bench run `test=workload`, 0c7d83a; the same on both final netlists (`make latency`, runs/rebanking.rst) |
| Feedforward latency | at most 10 cycles | 10 cycles taken, 9 untaken | same runs, `test=feedforward` |
| Bench runs | all pass | 15 of 15 items at the partition and 16 of 16 at the top, and 24 of 24 gate-level runs at each level | partition sign-off run, 0c7d83a; top sign-off run, 1674ab0 |
| Mutants, all and control | 85% and 70% caught | partition 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | same runs |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | same runs |
| Partition setup, routed | WNS 0 or better | +0.032 ns (`instruction[41]` to the instruction register's clock gate) | partition sign-off run, 0c7d83a |
| Partition hold, routed | 0 or better | +0.051 ns (fast corner, `load_data[16]` to the lower program bank's data pin) | same run |
| Partition routing, DRC and LVS | clean | clean | same run |
| Partition port skew | at most 0.5 ns | 0.223 ns (slow corner, 1,597 port registers) | same run |
| Partition slew and capacitance | within the cells' limits | no pin over; worst SRAM output 54.0 fF against 64 fF (slow corner) | same run |
| Partition clock slew | at most 150 ps at typical | 58.9 ps | same run |
| Partition power and static IR drop | IR drop 1.5% | 8.26 mW, 0.13% on VSS, 0.07% on VDD | same run |
| Partition utilization | 52 +/- 1.5% at the final database | 51.2% signed off; 48.7% placed, 51.8% projected to sign-off | `make check-floorplan`, 0c7d83a |
| Partition outline | die area at most 1,520,000 um2, at most 1.4:1 | 1,263.4 x 1,194.5 um, 1,509,060 um2, 1.06:1 | same run; partition sign-off run |
| Top setup, slow corner | WNS 0 or better | +0.235 ns (`u_readout.capture_qubit[18]` to `result_value[203]`) | top sign-off run, 1674ab0 |
| Top hold | 0 or better | +0.064 ns at the fast corner (a crossbar buffer's data register to the next one's scan input) | same run |
| Top recovery | 0 or better | +1.994 ns (func, slow corner); +29.75 ns against one shift period | same run |
| Top routing, antenna, DRC and LVS | clean | clean | same run |
| Top port skew | at most 0.5 ns | 0.387 ns (clk, slow corner, 942 port registers), 0.039 ns (ctl_clk) | same run |
| Top clock slew | at most 150 ps at typical | 84.5 ps | same run |
| Top slew and capacitance | within the cells' limits | **missed** at 1674ab0: two pins of one net at 2.511 ns against 2.507 ns at the slow corner; at 570f97e no pin over, worst 2.161 ns and 287.9 fF | same run; release run of 570f97e |
| Top power and static IR drop | IR drop 1.5% | 45.11 mW, 1.16% on VDD, 0.17% on VSS (the partition's own drop of 0.13% comes on top); the VDD figure was from two rails without straps, since fixed | same run |
| Top outline | die area at most 7,620,000 um2, at most 1.4:1 | 2,586.7 x 2,918.2 um, 7,548,600 um2, 1.13:1 | `make check-floorplan-top`, 9e18da7 (the floorplan has not changed since); top sign-off run, 1674ab0 |
| Flat timing on sign-off outputs | no negative slack | slow corner setup +0.109 ns, hold +0.225 ns; fast corner setup +2.028 ns, hold +0.050 ns; the same in both modes (-0.026 ns hold at 1674ab0) | `make flat-timing` in the release run of 570f97e, whose sign-off failed on the misses in Status |
| clk and ctl_clk mean insertion delay | equal | 0.019 ns apart (slow), 0.109 ns (fast) | top clock stage log, 38dad66 |
| Channels between partitions | at most 40 um | 39.84 um | `make check-floorplan-top`, 9e18da7 |
| Cells, signed-off layouts | about 76,000 placed cells | partition 14,403 without fill (66,744 with 52,341 fill cells), top 26,759 without fill (102,591 with 75,832); four partitions and the top 84,371 without fill; no tap cells; SRAMs and partitions not counted | finished databases of 0c7d83a and 1674ab0 |
| Cells, placed | -- | partition 12,323, top 20,982; four partitions and the top 70,274 | placed databases, same commits |
| Cells, planned from the first synthesis | -- | partition corrected from 16,000 to 9,215 synthesized cells (runs/first_synthesis.rst); today 9,313 for the partition and 18,494 for the top, buffers included | `make synth-partition`, 32b505d; synthesis logs, c82e04b and 9e18da7 |
| Withdrawn SRAM shapes | none in any view or netlist | none in 112 files | `make check-withdrawn` in CI, 405a682 |
| Scan chains | every chain shifts, and unloads its reset values | 4 of 4 in the partition (2,006 flops), 16 of 16 through the partitions in the top (10,685 flops), each register cleared by reset except those listed in `scripts/scan_shift/registers_without_reset.txt` | `make scan-shift-partition` and `make scan-shift-top`, 9e18da7 |
| Unknown outputs after reset | none | none in 2,096 checks | `make four-state` in CI, 405a682 |
| Stricter antenna probe | ratio at most 220 where the probe flags | worst 202.8 at both levels, 6 gates over 200 at each | `scripts/antenna_probe.sh` on both GDS files of the release run of 570f97e (runs/top_seventh_pass.rst) |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, at 0c7d83a, and the same with `--release` on the clean-checkout rebuild of 38dad66; the rebuild of 570f97e failed electrical on two SRAM input slews (0.387 ns against 0.38 ns, fast corner) | `signoff run signoff/fsc_partition.toml --record`, 0c7d83a; `--release`, 38dad66 (runs/release.rst); release run of 570f97e (runs/top_seventh_pass.rst) |
| Sign-off, top | SIGNOFF PASS | **not met**: at 1674ab0 electrical failed on two slew pins; at 570f97e clocks failed on one register's clock slew (162.35 ps against 150 ps, typical) and levels on the partition's verdict | `signoff run signoff/fsc_top.toml --record`, 1674ab0; release run of 570f97e |

## Status

The layout of commit 0c7d83a is the last partition at SIGNOFF PASS, and a
clean checkout of 38dad66 rebuilt it and passed `signoff run --release`
(runs/release.rst). The top is not signed off, and there is no release 1.0.

The release run of 570f97e (runs/top_seventh_pass.rst) built both levels
from a clean checkout. Its top ECO, which now buffers weak drivers of heavy
nets near the setup limit and sizes the rest, ended at +0.225 ns setup and
+0.078 ns hold where the previous run had stopped, and its VDD drop fell to
0.149%. Flat timing passed at every corner and mode (slow-corner hold
+0.225 ns, against -0.026 ns at 1674ab0), because the top now repairs its
core-clock inputs' hold 0.25 ns past the budget. Sign-off failed at both
levels on one miss each, both after an ECO round's route of every net: two
program-bank `A_DIN[52]` pins at 0.387 ns against the SRAM tables' 0.38 ns
(fast corner) in the partition, and one register's clock slew at 162 ps
against 150 ps (typical) in the top. Commit 4596c88 gives each ECO round a
margin for both. Its release run showed two more partition pins over their
limits after the last ECO route, so the partition's rounds now repair slew
and load to nine tenths of the cells' limits (c8f0501), and a database
lookup that this stopped on was fixed (16fb37a). In the run of 16fb37a the
partition then passed every check but hold: the new load limit had put a
buffer beside a clock buffer, and five SRAM data pins missed hold by up to
0.153 ns. The repair now leaves clock nets alone (cfe514e). In the release
run of cfe514e the partition's second round buffered ten drivers, among them
registers that drive the SRAM data pins, and a sign-off run of that
partition failed hold there by 0.090 ns (fast corner); every other check
passed. runs/release.rst lists the runs of today.
The RTL is frozen at commit 740bfe8: it has not changed since.

Closed: the specification and interface, the reference model, the RTL of both
levels with `TONE_SLOTS` at 12, including the second plan review's findings
(tone slots held until their generator takes the descriptor, shot end waiting
for measurement results, loads refused per partition, resets synchronized on
assertion), the self-checking bench (twelve runs at both levels, every
control mutant caught), the kit set-up with the withdrawn-shape check, the
constraints of both modes at both levels, the scan shift, four-state and
flat timing scripts with their self-tests, and both levels to GDS. Two ECO
rounds on each routed level repair its hold, port skew, slew and capacitance
misses while every unchanged net keeps its global-route guides
(runs/partition_eco.rst). Since the last release run the flow also:

- checks the partition's utilization on the finished database
  (`make check-floorplan`), which failed at 54.2% on the layout of 1b3281d;
- stamps each stage with the values of the settings that its scripts read,
  so a setting given on make's command line redoes the stage, and runs every
  stage on 8 threads whichever goal reaches it;
- puts a diode beside each gate that an ECO adds on a net that a partition
  drives, and the stricter antenna probe (`make antenna-probe`) now reads at
  most 202.8 at both levels;
- extends the top's TopMetal2 straps to the die's edges, writes the top's
  timing views on extracted parasitics, and adds constraints with resolved
  port budgets to the hand-off (`make handoff`);
- streams the top's GDS without the doubled standard-cell and via shapes;
- unloads the scan chains after a reset (`make scan-shift-partition`), which
  catches the slot waiting-flag fault that the mutation run cannot see;
- measures the rebanking latencies on the RTL and on the final netlists
  (`make latency`, runs/rebanking.rst);
- buffers every SRAM output loaded over 56 fF in each ECO round, and repairs
  the top's slew to 95% of the cells' limit;
- cuts the top's straps at an 8 um halo round the partitions, so that they
  reach the strip's outermost rails;
- gives the cross-domain, reset-bound and port-group slacks of the top's
  sign-off layout (`make integration-figures`), and runs them, the latency
  runs and the hand-off within `make signoff`.
- buffers, in the top's ECO, each weak driver of more than 100 fF on a path
  within 0.3 ns of the setup limit, and repairs the top's setup by sizing
  and pin swaps;
- repairs the top's core-clock input hold 0.25 ns past the budget, for the
  flat hierarchy's earlier mean register arrival;
- buffers, in the partition's ECO, each SRAM input whose slew is over nine
  tenths of its SRAM tables' range, repairs the partition's slew and load to
  nine tenths of the cells' limits, and keeps 15% of the clock slew limit in
  the top's clock-slew edit.

Open:

- Sign-off of both levels on one layout, then `make signoff` from a clean
  checkout and `signoff run --release` at both levels, the hand-off views,
  the rebanking figures on the released netlists, the integration notes'
  figures, and the v1.0 tag. The partition's hold at the SRAM data pins
  after its last ECO route comes first (runs/top_seventh_pass.rst).
- The top's ECO cannot keep the wires of the nets that it does not touch:
  the detailed router stops on DRT-1010 on its own wires at port and
  partition pins, so each round routes every net again. repair_timing
  cannot buffer on the routed top (RSZ-0075, RSZ-0074), so the top sizes
  only, after buffering weak drivers of heavy nets itself.
- The partitions' registers are clocked 0.17 to 0.64 ns before the top's
  own at the slow corner. The top's input hold is repaired 0.25 ns past its
  budget to cover this when timed flat; the tree itself was not changed.
- Each ECO round routes every net again after its repairs, and moved single
  pins by up to 6% in slew and load after the round had judged them, so the
  rounds repair to margins (partition 90%, top 95% of the cells' limits).
  A driver that is already an `sg13g2_buf_16` gets an `sg13g2_buf_8` beside
  it when its net is over a limit, which drives the wire more weakly.
- The integration notes (doc/integration.rst) give the figures of the
  layouts of c82e04b and 9e18da7, and three groups from the release run of
  d6f1320. They have not been brought to the current layouts.
- The clock tree is most of the partition's growth from placement (22,952
  um2 of 35,707). A tree on `sg13g2_buf_8` took 9,000 um2 less but broke
  the port skew and clock slew limits after routing.
- One partition mutant survives the sign-off mutation run: a slot's waiting
  flag that is never reset cannot be seen by the benches, because a take
  always sets the flag and the slot's clock runs only while it is taken or
  busy. The scan shift check's unload after reset catches it in the netlist.
- The generator port registers sit in an array about 350 um deep, not within
  50 um of their pins as planned, because their area does not fit a 50 um
  band (runs/top_placement.rst). The AXI output registers sit in the strip,
  about 1.2 mm from their pins in the north channel, with repeaters between,
  and not near the pins as planned. Their port budgets are met.
- A gate-level simulation that starts in reset, with random register values,
  needs a reset edge: the reset synchronizers' stages can start low, and a
  clock-gated register then sees neither a clock nor a reset edge. The bench
  therefore releases both resets for eight cycles before asserting them.
- The partition's abstract carries no antenna values and the kit's
  fast-corner SRAM views are characterized at -55 C against -40 C for the
  cells (doc/integration.rst). Neither level's sign-off checks metal
  density.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts'
platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement, the early sign-off runs, the floorplan, withdrawn-shape, scan shift and four-state checks with their self-tests |
| `make kit` | the run-time copy of the platform without the withdrawn shapes |
| `make place-partition` | synthesis, floorplan, power grid, scan and placement of the partition |
| `make place-top` | the same for the top, on the partition's abstract views |
| `make signoff` | every level to GDS from a clean checkout, the sign-off command at the partition and then the top, the project's own checks, the integration figures, the latency runs on the final netlists and the hand-off views, with a verdict table in `build/release/` |
| `make integration-figures` | the top's cross-domain, reset-bound and port-group slacks on its sign-off layout, in `build/integration/figures.txt` |
| `make latency` | the rebanking latencies and throughput on the RTL and on both final netlists (`runs/rebanking.rst`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in `build/handoff/` |

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the run
records in `runs/`.
