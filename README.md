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

![Signed-off partition](runs/fsc_partition_signoff.png)

The signed-off partition (commit 1b3281d): the frame pair (upper) and the
program pair (lower) in the west column, each pair facing across its channel,
above the port band that holds the result registers, with every port on the
south edge.

## Targets and results

Figures come from the runs named in the last column, on the commit given.
Figures that rest on the partition's abstract views or on estimated
parasitics are estimates. Both levels' sign-off figures are recorded in `runs/signoff.csv`, which
`signoff run ... --record` writes.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput | 480 M gates/s with 32 tones | 480.02 M gates/s, 32 tones playing | `signoff run` (partition), bench run `test=workload`, 1b3281d |
| Feedforward latency | at most 10 cycles | 10 cycles taken, 9 untaken | same run, `test=feedforward` |
| Bench runs | all pass | 12 of 12 runs, both levels | same run; top: `signoff --only bench`, d93d478 |
| Mutants, all and control | 85% and 70% caught | partition 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | partition sign-off run, 1b3281d; top `--only mutants`, 8856533 |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | partition sign-off run, 1b3281d; top `--only coverage`, 8856533 |
| Partition setup, routed | WNS 0 or better | +0.113 ns | partition sign-off run, 1b3281d |
| Partition hold, routed | 0 or better | +0.062 ns (fast corner) | same run |
| Partition routing, DRC and LVS | clean | clean | same run |
| Partition port skew | at most 0.5 ns | 0.320 ns (slow corner, 1,597 port registers) | same run |
| Partition slew and capacitance | within the cells' limits | no pin over | same run |
| Partition power and static IR drop | IR drop 1.5% | 8.63 mW, 0.14% (1.67 mV) | same run |
| Top setup, slow corner | WNS 0 or better | -0.681 ns (1 endpoint, readout capture to the latest-result register); routing capped at eight rounds | top sign-off run without DRC, 59b7058 |
| Top hold | 0 or better | -0.051 ns at the fast corner (72 endpoints, partition 3's descriptors into the crossbar's input buffers) | same run |
| Flat timing on sign-off outputs | no negative slack | setup -0.681 ns (func) and -1.836 ns (shift) at the slow corner; hold -0.132 ns (slow), -0.043 ns (fast) | `make flat-timing`, 59b7058 top and 1b3281d partition |
| clk and ctl_clk mean insertion delay | equal | 0.097 ns apart (slow), 0.076 ns (fast) | `flow/fsc_top/clock.tcl`, fcc3ce9 |
| Partition utilization | 52 +/- 1.5% | 50.9% placed, 54.2% after routing and ECO | `make check-floorplan`, ba42872; sign-off run, 1b3281d |
| Outline aspect | at most 1.4:1 | partition 1.06:1 (1,236.5 x 1,168.0 um), top 1.13:1 (2,533.4 x 2,865.2 um) | `make check-floorplan`, top floorplan log, 6db2e9e |
| Channels between partitions | at most 40 um | 39.84 um | top floorplan log, 6db2e9e |
| Withdrawn SRAM shapes | none in any view or netlist | none in 339 files | `make check-withdrawn`, fcc3ce9 |
| Scan chains | every chain shifts | 4 of 4 in the signed-off partition (2,006 flops); 16 of 16 through the partitions in the top's global-route database (10,685 flops) | `make scan-shift-partition`, `make scan-shift-top`, fcc3ce9 |
| Unknown outputs after reset | none | none in 2,096 checks | `make four-state`, ba42872 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/fsc_partition.toml --record`, 1b3281d |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; gatesim, routing, antenna, DRC (571 spacing and TopMetal1 violations), LVS and slack fail; crossings, clocks and electrical are open (crossings passes once its stale entry is dropped) | `signoff run signoff/fsc_top.toml --record`, 59b7058 |

## Status

The partition passes sign-off (SIGNOFF PASS, commit 1b3281d). The top fails
it (commit 59b7058), and RTL freeze is not declared, because the top's
gate-level simulation has found a power-up fault that is not yet located.

Closed: the specification and interface, the reference model, the RTL of both
levels with `TONE_SLOTS` at 12, including the second plan review's findings
(tone slots held until their generator takes the descriptor, shot end waiting
for measurement results, loads refused per partition, resets synchronized on
assertion), the self-checking bench (twelve runs at both levels, every
control mutant caught), the kit set-up with the withdrawn-shape check, the
constraints of both modes at both levels, the scan shift, four-state and
flat timing scripts with their self-tests, and the partition to GDS with its
sign-off. Two ECO rounds on the routed partition repair its hold, port skew,
slew and capacitance misses while every unchanged net keeps its global-route
guides (runs/partition_eco.rst).

Open, with each miss listed in `signoff/pending`:

- The top's gate-level simulation fails with one of three seeds of random
  initial register values in each netlist: after reset, register reads and
  descriptors differ from the bench's. The RTL bench and equivalence pass,
  so a register's power-up value survives the reset sequence somewhere. Not
  yet located (runs/top_third_pass.rst).
- The top's detailed route does not converge: after ten rounds 2,837
  violations were left, mostly shorts on Metal3, Metal5 and TopMetal1, and
  the count fell by about 100 a round. The sign-off run is therefore on a
  layout whose routing was capped at eight rounds, with 3,315 violations,
  205 antenna nets, 51 LVS shorts and 1,249 wires across the partitions'
  edges left in.
- Top timing: setup -0.681 ns (readout capture to the latest-result
  register), hold -0.051 ns at the fast corner (partition 3's descriptors
  into the crossbar's input buffers, which now sit beside its pins), and
  recovery -2.21 ns in shift mode from `rst_n`; 34 slew and 3 capacitance
  misses; clock slew 180 ps against 150 ps on 2 pins. Flat timing on the
  sign-off outputs agrees on setup and reads hold -0.132 ns at the slow
  corner on readout inputs.
- The top's DRC finds 571 violations in its own wiring (Metal2 to Metal5
  spacing, TopMetal1 width and spacing, TopVia1), from the capped routing.
- `make signoff` has not been run from a clean checkout, and CI does not
  run coverage yet, since RTL freeze is not declared.
- The ECO rounds' hold margins are set in `flow/route.mk`, which the stages'
  content stamps do not cover, so a change to them alone does not redo the
  ECO stages.
- One partition mutant survives: a slot's waiting flag that is never reset
  cannot be seen in functional mode, because a take always sets the flag and
  the slot's clock runs only while it is taken or busy.
- The generator port registers sit in an array about 350 um deep, not within
  50 um of their pins as planned, because their area does not fit a 50 um
  band (runs/top_placement.rst).

## Building and testing

The project needs these tools on the path: `signoff` (the sign-off command),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with OpenROAD-flow-scripts'
platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks at both levels, the partition flow through placement, the early sign-off runs, the floorplan, withdrawn-shape, scan shift and four-state checks with their self-tests |
| `make kit` | the run-time copy of the platform without the withdrawn shapes |
| `make place-partition` | synthesis, floorplan, power grid, scan and placement of the partition |
| `make place-top` | the same for the top, on the partition's abstract views |
| `make signoff` | every level to GDS from a clean checkout, the sign-off command at the partition and then the top, and the project's own checks, with a verdict table in `build/release/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in `build/handoff/` |

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the run
records in `runs/`.
