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
parasitics are estimates. Both levels' sign-off figures are recorded in
`runs/signoff.csv`, which `signoff run ... --record` writes. The partition's
layout was made at commit 0c7d83a and the top's at commit 9e18da7, on the
partition's views of c82e04b, whose layout differs from 0c7d83a's only by
eight SRAM output buffers (runs/partition_sram_outputs.rst).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput | 480 M gates/s with 32 tones | 480.02 M gates/s, 32 tones playing | partition sign-off run, bench run `test=workload`, 0c7d83a; the same on both final netlists (`make latency`, runs/rebanking.rst) |
| Feedforward latency | at most 10 cycles | 10 cycles taken, 9 untaken | same runs, `test=feedforward` |
| Bench runs | all pass | 15 of 15 items at the partition and 16 of 16 at the top, and 24 of 24 gate-level runs at each level | partition sign-off run, 0c7d83a; top sign-off run, 9e18da7 |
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
| Top setup, slow corner | WNS 0 or better | +0.163 ns (`shot_cycles[0]` to `u_part2/run_stop_i`) | top sign-off run, 9e18da7 |
| Top hold | 0 or better | +0.073 ns at the fast corner (a crossbar buffer's line register to `gen_desc_o[703]`'s scan input) | same run |
| Top recovery | 0 or better | +1.605 ns (func, slow corner); +30.0 ns against one shift period | same run |
| Top routing, antenna, DRC and LVS | clean | clean | same run |
| Top port skew | at most 0.5 ns | 0.380 ns (clk, slow corner, 941 port registers), 0.071 ns (ctl_clk) | same run |
| Top clock slew | at most 150 ps at typical | 97.6 ps | same run |
| Top slew and capacitance | within the cells' limits | no pin over (worst slew 2.266 ns against 2.507 ns, capacitance 264.5 fF against 300 fF) | same run |
| Top power and static IR drop | IR drop 1.5% | 45.13 mW, 0.43% on VDD, 0.17% on VSS (the partition's own drop of 0.13% comes on top) | same run |
| Top outline | die area at most 7,620,000 um2, at most 1.4:1 | 2,586.7 x 2,918.2 um, 7,548,600 um2, 1.13:1 | `make check-floorplan-top`, 9e18da7; top sign-off run |
| Flat timing on sign-off outputs | no negative slack | setup +0.040 ns and hold +0.239 ns at the slow corner, setup +2.062 ns and hold +0.066 ns at the fast corner, in both modes | `make flat-timing`, 9e18da7 top and c82e04b partition |
| clk and ctl_clk mean insertion delay | equal | 0.013 ns apart (slow), 0.090 ns (fast) | top clock stage log, 9e18da7 |
| Channels between partitions | at most 40 um | 39.84 um | `make check-floorplan-top`, 9e18da7 |
| Cells, signed-off layouts | about 76,000 placed cells | partition 14,403 without fill (66,744 with 52,341 fill cells), top 26,626 without fill (102,803 with 76,177); four partitions and the top 84,238 without fill; no tap cells | finished databases of 0c7d83a and 9e18da7 |
| Cells, placed | -- | partition 12,323, top 21,007; four partitions and the top 70,299 | placed databases, same commits |
| Cells, planned from the first synthesis | -- | partition corrected from 16,000 to 9,215 synthesized cells (runs/first_synthesis.rst); today 9,313 for the partition and 18,494 for the top, buffers included | `make synth-partition`, 32b505d; synthesis logs, c82e04b and 9e18da7 |
| Withdrawn SRAM shapes | none in any view or netlist | none in 112 files | `make check-withdrawn` in CI, 405a682 |
| Scan chains | every chain shifts, and unloads its reset values | 4 of 4 in the partition (2,006 flops), 16 of 16 through the partitions in the top (10,685 flops), each register cleared by reset except those listed in `scripts/scan_shift/registers_without_reset.txt` | `make scan-shift-partition` and `make scan-shift-top`, 9e18da7 |
| Unknown outputs after reset | none | none in 2,096 checks | `make four-state` in CI, 405a682 |
| Stricter antenna probe | ratio at most 220 where the probe flags | worst 202.8 at both levels (739.4 at the top before) | `make antenna-probe`, 9e18da7 (runs/top_fifth_pass.rst) |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | `signoff run signoff/fsc_partition.toml --record`, 0c7d83a |
| Sign-off, top | SIGNOFF PASS | 29 checks pass; levels failed only because the partition's report of c82e04b failed | `signoff run signoff/fsc_top.toml --record`, 9e18da7 |

## Status

The partition was made again on a core sized for its measured growth, and
its utilization at sign-off is 51.2% (runs/partition_utilization.rst). Each
ECO round now buffers every SRAM output loaded over 56 fF, and the partition
of 0c7d83a passes sign-off (runs/partition_sram_outputs.rst). The top was made
again on the partition's views of c82e04b (runs/top_fifth_pass.rst). It
passes every check of its own (29), and failed only the levels check,
because that partition's report failed. The top has not yet been signed off
on the views of 0c7d83a. The RTL is frozen at commit 740bfe8: it has not
changed since.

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
  (`make latency`, runs/rebanking.rst).

Open:

- The top on the partition's views of 0c7d83a has not been signed off.
- `make signoff` has not been run from a clean checkout on these layouts,
  and there is no release 1.0: the last release run is of commit d6f1320
  (runs/release.rst), and `signoff run --release` needs nothing open.
- The integration notes (doc/integration.rst) give the new layouts'
  figures, except the hold slack between the clock domains, the reset
  bounds and the port-budget slacks by group, which are from the release run
  of d6f1320 and have not been measured again.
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
