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

![Signed-off top](runs/fsc_top_route.png)

The top (layout of commit 6e3ed60): the four partitions as outlines around
the central strip, the AXI wires in the north channel and the scan wires in
the south one.

## Targets and results

Figures come from the runs named in the last column, on the commit given.
Figures that rest on the partition's abstract views or on estimated
parasitics are estimates. Both levels' sign-off figures are recorded in
`runs/signoff.csv`, which `signoff run ... --record` writes. The partition's
layout was made at commit 1b3281d, and its sign-off run was repeated on the
current bench at commit 7f5524e.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Throughput | 480 M gates/s with 32 tones | 480.02 M gates/s, 32 tones playing | partition sign-off run, bench run `test=workload`, 7f5524e |
| Feedforward latency | at most 10 cycles | 10 cycles taken, 9 untaken | same run, `test=feedforward` |
| Bench runs | all pass | 12 of 12 runs at both levels, and 24 of 24 gate-level runs on each level's two netlists | partition sign-off run, 7f5524e; top sign-off run, 27ed34a |
| Mutants, all and control | 85% and 70% caught | partition 29 of 30 and 20 of 20, top 30 of 30 and 20 of 20 | same runs |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | same runs |
| Partition setup, routed | WNS 0 or better | +0.113 ns | partition sign-off run, 7f5524e |
| Partition hold, routed | 0 or better | +0.062 ns (fast corner) | same run |
| Partition routing, DRC and LVS | clean | clean | same run |
| Partition port skew | at most 0.5 ns | 0.320 ns (slow corner, 1,597 port registers) | same run |
| Partition slew and capacitance | within the cells' limits | no pin over | same run |
| Partition power and static IR drop | IR drop 1.5% | 8.63 mW, 0.14% (1.67 mV) | same run |
| Top setup, slow corner | WNS 0 or better | +0.232 ns (`gen_ready_i[5]` to a crossbar buffer's clock gate) | top sign-off run, 27ed34a |
| Top hold | 0 or better | +0.068 ns at the fast corner (`u_part3` descriptor to the crossbar's input buffer) | same run |
| Top recovery in shift mode | 0 or better | +29.7 ns against one shift period | same run |
| Top routing, antenna, DRC and LVS | clean | clean (0 router violations, 0 antenna nets, 0 DRC violations, LVS matched); a stricter antenna probe flags two gates (see Status) | same run |
| Top port skew | at most 0.5 ns | 0.298 ns (clk, slow corner, 942 port registers), 0.105 ns (ctl_clk) | same run |
| Top clock slew | at most 150 ps at typical | 125.5 ps | same run |
| Top slew and capacitance | within the cells' limits | no pin over (worst slew 2.464 ns against 2.507 ns) | same run |
| Top power and static IR drop | IR drop 1.5% | 46.55 mW, 0.65% on VSS, 0.19% on VDD (the partitions' own drop of 0.14% comes on top) | same run |
| Flat timing on sign-off outputs | no negative slack | setup +0.265 ns and hold +0.224 ns at the slow corner, setup +2.072 ns and hold +0.062 ns at the fast corner, in both modes | `make flat-timing`, 27ed34a top and 7f5524e partition |
| clk and ctl_clk mean insertion delay | equal | 0.097 ns apart (slow), 0.076 ns (fast) | top clock stage log, 6e3ed60 |
| Partition utilization | 52 +/- 1.5% | 50.9% placed, 54.2% after routing and ECO | `make check-floorplan`, ba42872; sign-off run, 1b3281d |
| Outline aspect | at most 1.4:1 | partition 1.06:1 (1,236.5 x 1,168.0 um), top 1.13:1 (2,533.4 x 2,865.2 um) | `make check-floorplan`, top floorplan log, 6db2e9e |
| Channels between partitions | at most 40 um | 39.84 um | top floorplan log, 6db2e9e |
| Withdrawn SRAM shapes | none in any view or netlist | none in 339 files | `make check-withdrawn`, fcc3ce9 |
| Scan chains | every chain shifts | 4 of 4 in the signed-off partition (2,006 flops); 16 of 16 through the partitions in the top's finished database (10,685 flops) | `make scan-shift-partition`, fcc3ce9; `make scan-shift-top`, 27ed34a |
| Unknown outputs after reset | none | none in 2,096 checks | `make four-state`, ba42872 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/fsc_partition.toml --record`, 7f5524e |
| Release run from a clean checkout | every step passes | 13 of 13 steps pass, both levels SIGNOFF PASS | `make signoff`, d6f1320 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks | `signoff run signoff/fsc_top.toml`, 031b8c0, on the layout of 6e3ed60; figures recorded by the `--record` run at 27ed34a |

## Status

The partition passes sign-off (SIGNOFF PASS, commit 7f5524e, on the layout of
commit 1b3281d). The top passes it too (SIGNOFF PASS, commit 031b8c0, on the
layout of commit 6e3ed60). `make signoff` from a clean checkout of commit
d6f1320 rebuilt both levels to the same figures and passed every step
(runs/release.rst). The RTL is frozen at commit 740bfe8: it has not
changed since, both levels' benches pass on the RTL and on both netlists from
random register values, equivalence and coverage pass, and `make ci` runs
coverage and the mutation check on every landing.

Closed: the specification and interface, the reference model, the RTL of both
levels with `TONE_SLOTS` at 12, including the second plan review's findings
(tone slots held until their generator takes the descriptor, shot end waiting
for measurement results, loads refused per partition, resets synchronized on
assertion), the self-checking bench (twelve runs at both levels, every
control mutant caught), the kit set-up with the withdrawn-shape check, the
constraints of both modes at both levels, the scan shift, four-state and
flat timing scripts with their self-tests, and both levels to GDS with their
sign-off. Two ECO rounds on each routed level repair its hold, port skew,
slew and capacitance misses while every unchanged net keeps its global-route
guides (runs/partition_eco.rst). The top routes with no global-route overflow
and no router violation since its channels' vertical layers were opened
(runs/top_fourth_pass.rst).

Open:

- The routing stages' content stamps cover `flow/route.mk`, which holds their
  settings (rounds, margins, the second ECO round's script), but not a
  setting given on make's command line. A stage run with such a setting is
  not redone when the setting is dropped.
- A stricter copy of the kit's antenna deck, run on the top's GDS as a probe,
  flags two gates over a ratio of 220 (limit 200) that sign-off passes: a
  hold buffer that repair added on a partition-driven net after the diodes
  were placed (ratio 739), and one latest-result register (225)
  (runs/top_fourth_pass.rst). The ECO does not yet put diodes beside the
  gates that it adds on partition-driven nets.
- One partition mutant survives: a slot's waiting flag that is never reset
  cannot be seen in functional mode, because a take always sets the flag and
  the slot's clock runs only while it is taken or busy.
- The generator port registers sit in an array about 350 um deep, not within
  50 um of their pins as planned, because their area does not fit a 50 um
  band (runs/top_placement.rst). The AXI output registers sit in the strip,
  about 1.2 mm from their pins in the north channel, with repeaters between,
  and not near the pins as planned. Their port budgets are met.
- A gate-level simulation that starts in reset, with random register values,
  needs a reset edge: the reset synchronizers' stages can start low, and a
  clock-gated register then sees neither a clock nor a reset edge. The bench
  therefore releases both resets for eight cycles before asserting them.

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
| `make signoff` | every level to GDS from a clean checkout, the sign-off command at the partition and then the top, and the project's own checks, with a verdict table in `build/release/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in `build/handoff/` |

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the design review in `doc/design_review.rst`, and the run
records in `runs/`.
