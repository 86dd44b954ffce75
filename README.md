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

The picture shows the top of release 1.1, drawn from its release run's GDS
with the four partitions' own layout in it: the SRAM pairs in each
partition's outer column, the readout, crossbar and generator logic in the
central strip, and the TopMetal2 supply straps across the whole die. The
partition alone is in `runs/fsc_partition_gds.png`. Both pictures are drawn
by `make pictures-gds` (`scripts/layout_picture.py`).

## Releases

Each release is named by its commit. The repository carries no tags.

| Release | Commit | Release run | Sign-off |
|---|---|---|---|
| 1.0 | 7b1f8c4 | `make signoff` in a clean clone of bf81652 that was moved on to 7b1f8c4, which changes only `runs/signoff.csv`, before its sign-off steps | SIGNOFF PASS at both levels, with `--release` |
| 1.1 | 4461cc3 | `make signoff` in a clean clone of 4461cc3, unmoved from start to end | SIGNOFF PASS at both levels, with `--release` |

Release 1.0 stays buildable from its commit. Release 1.1 changes the clock
distribution of both levels, the clock wire estimate, the ECO's input hold
margin (0.25 to 0.1 ns), the global route's stop on overflow, the hand-off's
GDS and SPEF headers and the release steps. The RTL, constraints, floorplan
and power grid are those of 1.0. runs/release.rst records both release runs and the hand-off checksums.

## Release 1.1: clock distribution

Each level's `clk` distribution is now designed by the flow's own clock
script (doc/specification.rst, Clock distribution): taps by region, a
buffered trunk, the tree builder below the taps only, and delay chains that
balance every branch to the latest one, with a partition's registers counted
from its clock pin by its timing view's latency. Release 1.0's figures are
`make clock-figures` on its release build (runs/clock_baseline.rst), and
release 1.1's are the same command in its release run
(runs/clock_first_tree.rst). Arrivals are late arrivals at the slow corner.

| Figure | Release 1.0 | Release 1.1 | Target |
|---|---|---|---|
| `clk` register arrival spread, own registers, routed | top 0.898 ns, partition 0.401 ns | top 0.253 ns, partition 0.305 ns | at most 0.40 ns at each level |
| `clk` register arrival spread, flat over the top and four partitions | 1.212 ns | 0.436 ns | at most 0.50 ns |
| Port skew, slow corner (sign-off) | partition 0.205 ns, top 0.449 ns | partition 0.127 ns, top 0.117 ns | at most 0.30 ns at each level |
| Hold buffers at the top, all stages | 1,686 | 94 | at most 421 |
| Top cell area (sign-off) | 417,051 um2 | 384,573 um2 | lower than 1.0 |
| Top power at the workload (sign-off) | 45.28 mW | 45.12 mW | lower than 1.0 |
| Global-route overflow before detailed routing | top 26, partition 0 | 0 at both levels | 0 at both levels |
| Worst setup and hold slack, both modes | partition +0.215 and +0.025 ns, top +0.180 and +0.069 ns, flat +0.209 and +0.025 ns | partition +0.301 and +0.057 ns, top +0.357 and +0.083 ns, flat +0.301 and +0.068 ns | at least +0.05 ns each |
| Sign-off of every specification target | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The top's area fell by 32,478 um2, 25,970 of it hold buffers and 3,522
clock buffers. Its own cells draw 2.0 mW less, 1.92 mW of it clock power,
but each partition draws 0.46 mW more clock power for its 109 delay buffers,
so the top's total, which counts the four partitions, fell by 0.17 mW only.
The flat mean insertion delay is 3.31 ns against 3.69 ns.

## Targets and results

Every figure below comes from the release run of 4461cc3, unless the last
column names another run. `runs/signoff.csv`, which `signoff run ...
--record` writes, holds both levels' sign-off figures of these layouts.
Figures that rest on the partition's abstract views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 480 M gates/s with 32 tones | 480.02 M gates/s, 32 tones playing | both sign-off runs, bench run `test=workload`; the same on both final netlists (`make latency`, runs/rebanking.rst) |
| Feedforward latency | at most 10 cycles | 10 cycles taken, 9 untaken | same runs, `test=feedforward` |
| Bench runs | all pass | 15 of 15 items at the partition and 16 of 16 at the top, and 24 of 24 gate-level runs at each level | both sign-off runs |
| Mutants, all and control | 85% and 70% caught | partition 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | same runs |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | same runs |
| Partition setup, routed | WNS 0 or better | +0.301 ns (`instruction[41]` to the instruction register's clock gate) | partition sign-off run |
| Partition hold, routed | 0 or better | +0.057 ns (fast corner, `ld_wdata_i[26]` to `load_data[26]`) | same run |
| Partition routing, antenna, DRC and LVS | clean | clean | same run |
| Partition port skew | at most 0.5 ns | 0.127 ns (slow corner, 1,597 port registers) | same run |
| Partition slew and capacitance | within the cells' and SRAMs' limits | no pin over; worst SRAM input slew 0.542 ns against 0.5952 ns, worst SRAM output 52.27 fF against 64 fF (slow corner) | same run |
| Partition clock slew | at most 150 ps at typical | 37.5 ps | same run |
| Partition power and static IR drop | IR drop 1.5% | 8.71 mW, 0.054% on VDD, 0.055% on VSS | same run |
| Partition utilization | 52 +/- 1.5% at the final database | 51.2% | same run; `make check-floorplan` in the release run |
| Partition outline | die area at most 1,520,000 um2, at most 1.4:1 | 1,263.4 x 1,194.5 um, 1,509,058 um2, 1.06:1 | same run |
| Top setup, slow corner | WNS 0 or better | +0.357 ns (`gen_ready_i[4]` to a crossbar buffer's clock gate) | top sign-off run |
| Top hold | 0 or better | +0.083 ns at the fast corner (a crossbar buffer's ready register to the next one's scan input) | same run |
| Top recovery | 0 or better | +2.426 ns (func, slow corner) | same run |
| Top routing, antenna, DRC and LVS | clean | clean | same run |
| Top port skew | at most 0.5 ns | 0.117 ns (clk, slow corner, 940 port registers), 0.080 ns (ctl_clk, 90) | same run |
| Top clock slew | at most 150 ps at typical | 54.3 ps | same run |
| Top slew and capacitance | within the cells' limits | no pin over; worst 2.376 ns against 2.507 ns and 283.2 fF against 300 fF (slow corner) | same run |
| Top power and static IR drop | IR drop 1.5% | 45.12 mW, 0.161% on VDD, 0.155% on VSS (the partition's own drop of 0.055% comes on top) | same run |
| Top outline | die area at most 7,620,000 um2, at most 1.4:1 | 2,586.7 x 2,918.2 um, 7,548,463 um2, 1.13:1 | same run; `make check-floorplan-top` in the release run |
| Flat timing on sign-off outputs | no negative slack | slow corner setup +0.301 ns, hold +0.240 ns; fast corner setup +2.066 ns, hold +0.068 ns; shift mode +14.493 and +17.263 ns setup, the same hold | `make flat-timing` in the release run |
| clk and ctl_clk mean register arrival | equal | 3.179 and 3.275 ns (slow), 1.374 and 1.368 ns (fast); the clock stage built them 0.027 ns apart at the slow corner | top sign-off run; top clock stage log |
| Channels between partitions | at most 40 um | 39.84 um | `make check-floorplan-top` in the release run |
| Cells, signed off | about 76,000 placed cells planned | logic cells without buffers and ties: partition 8,538, top 15,789, four partitions and the top 49,941; placed cells without fill: partition 14,338, top 26,114 | both sign-off runs |
| Withdrawn SRAM shapes | none in any view or netlist | none in 200 files | `make check-withdrawn` in the release run |
| Scan chains | every chain shifts, and unloads its reset values | 4 of 4 in the partition (2,006 flops), 16 of 16 through the partitions in the top (10,685 flops), each register cleared by reset except those listed in `scripts/scan_shift/registers_without_reset.txt` | `make scan-shift-partition` and `make scan-shift-top` in the release run |
| Unknown outputs after reset | none | none in 2,096 checks | `make four-state` in the release run |
| Stricter antenna probe | ratio at most 220 where the probe flags | worst 209.6 at the top (6 gate polygons over 200) and 209.6 in the partition (4 over 200) | `make antenna-probe` on the GDS files of the build of 2424782, which equal the release run's byte for byte |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in `make signoff` and with `--release` | `make signoff` and `--release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, in `make signoff` and with `--release` | `make signoff` and `--release` |

## Status

Release 1.1 is commit 4461cc3. Its release run, `make signoff` in a clean
clone of that commit, rebuilt both levels from the kit to GDS and passed
every step: sign-off at both levels, the floorplan, withdrawn-shape, scan
shift and four-state checks, flat timing, the clock figures, the integration
figures, the latency runs on the final netlists and the hand-off views.
`signoff run signoff/NAME.toml --release` then passed at both levels
(runs/release.rst).

Closed: the specification and interface, the reference model, the RTL of both
levels with `TONE_SLOTS` at 12, including the second plan review's findings
(tone slots held until their generator takes the descriptor, shot end waiting
for measurement results, loads refused per partition, resets synchronized on
assertion), the self-checking bench (twelve runs at both levels, every
control mutant caught), the kit set-up with the withdrawn-shape check, the
constraints of both modes at both levels, the scan shift, four-state, flat
timing and clock figure scripts with their self-tests, both levels to GDS
and through sign-off, the designed clock distribution of both levels, the
hand-off views (`make handoff`), whose GDS and SPEF a rebuild of the same
commit reproduces byte for byte, the integration notes (doc/integration.rst)
and the rebanking record (runs/rebanking.rst). The RTL is frozen at commit
740bfe8: it has not changed since.

Open:

- The partition's delay chains draw 0.46 mW, which its four copies bring to
  1.84 mW at the top, and leave the top's total power only 0.17 mW under
  release 1.0's. They are `sg13g2_buf_4`. A chain of `sg13g2_buf_1`, timed
  alone, gave 0.10 ns a stage against 0.125 ns for the same scaling between
  the corners (2.32 times), at 1.7 uW a stage against 4.2 uW; it has not
  been built.
- The partition's clock stage estimates its registers at 1.743 to 1.880 ns
  and the route gives 1.898 to 2.203 ns (release 1.0: 1.439 to 1.676 and
  1.665 to 2.066 ns). The clock wires' capacitance now matches the
  extraction and no tree net crosses the macro column, but the router still
  takes the bank channels' trees and the trunk's first nets round the
  column. Neither a spine 120 um further east nor balancing again on the
  global routes brought the routed spread under 0.275 ns
  (runs/clock_first_tree.rst).
- The top's ECO cannot keep the wires of the nets that it does not touch:
  the detailed router stops on DRT-1010 on its own wires at port and
  partition pins, so each round routes every net again. repair_timing cannot
  buffer on the routed top (RSZ-0075, RSZ-0074), so the top sizes only,
  after buffering weak drivers of heavy nets itself.
- Buffer removal after the global route crashed (signal 11 in
  `GlobalRouter::removeNet`), so the top keeps the rebuffer chains that
  setup repair strings on the global routes (21 in the release run).
- Once routed, `ctl_clk`'s registers are clocked 0.096 ns after `clk`'s at
  the slow corner, against 0.027 ns at the clock stage, where the flow
  balances the two. The cross-domain slacks include it (doc/integration.rst).
- The partition's hold ends at +0.057 ns, at a load data register. The top's
  input hold is repaired 0.1 ns past its budget for flat timing, where the
  partitions' registers are clocked up to 0.09 ns before the top's.
- A rebuild of the release commit reproduces 27 of the 30 hand-off files
  byte for byte, the GDS and SPEF files among them. The top's three Liberty
  views list the `clk` and `ctl_clk` arcs of some pins in a run-dependent
  order (`write_timing_model`); sorted, they are the same
  (runs/release.rst).
- Each ECO round repairs to margins (partition 90%, top 95% of the cells'
  limits). A driver that is already an `sg13g2_buf_16` gets an
  `sg13g2_buf_8` beside it when its net is over a limit, which drives the
  wire more weakly.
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
  density, and in a release run the sign-off's DRC leaves out the kit's
  extra rules for designs of over 10,000 cells.

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts'
platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement, the early sign-off runs, the floorplan, withdrawn-shape, scan shift and four-state checks and the hand-off SPEF copy with their self-tests |
| `make kit` | the run-time copy of the platform without the withdrawn shapes |
| `make place-partition` | synthesis, floorplan, power grid, scan and placement of the partition |
| `make place-top` | the same for the top, on the partition's abstract views |
| `make signoff` | every level to GDS from a clean checkout, the sign-off command at the partition and then the top, the project's own checks, the integration figures, the latency runs on the final netlists and the hand-off views, with a verdict table in `build/release/` |
| `make clock-figures` | register clock arrival at each level and flat, the sign-off clock figures and the cells by class, in `build/checks/clock_figures/` |
| `make integration-figures` | the top's cross-domain, reset-bound and port-group slacks on its sign-off layout, in `build/integration/figures.txt` |
| `make latency` | the rebanking latencies and throughput on the RTL and on both final netlists (`runs/rebanking.rst`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in `build/handoff/` |

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the run
records in `runs/`.
