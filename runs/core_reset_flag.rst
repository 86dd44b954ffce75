Core reset and the AXI slave
============================

Two faults in how the AXI slave on ``ctl_clk`` learns that the core is in
reset broke the interface document's rules (Resets): "While ``STATUS`` bit 0
reads 1, every core-domain access returns SLVERR with no effect" and
"Accesses started after ``STATUS`` reads 0 complete normally."

A write refused after a short reset was carried out
---------------------------------------------------

After a core reset of three cycles, the minimum, the core-in-reset flag
reached the slave only once the core was out of reset. The loader armed at
the first edge at which it saw the request low after the release. The slave,
still reading the flag's old value, raised a request for a write, the
loader took it and wrote partition 0's program word with the low half from
the holding register that the reset had cleared, and the slave then ended
the access with SLVERR when the flag arrived. The bench's new case
``resetwrite`` (phase 0) showed it on the RTL of c5869d9::

  BENCH FAIL cycle 189: write refused with SLVERR took effect: word 5 reads
  33333333_00000000, expected 22222222_11111111 (rst_n low 3 cycles, write
  taken in cycle 151)

The loader now stays in its release state until its own flag has fallen,
two ``clk`` cycles after the core reset is released (``rtl/fsc_loader.sv``).
A ``ctl_clk`` edge takes the flag into the synchronizer's first stage within
two ``clk`` edges of the reset taking effect, and the reset lasts at least
three cycles, so a request raised on the flag's old value is already high
when the flag falls. The loader lets it go, and the slave ends it with
SLVERR at the next ``ctl_clk`` edge. The case writes at each of the first
five ``ctl_clk`` edges after ``rst_n`` rises, for resets of 3 to 6 cycles
and both phases. Edges 1 to 4 now give SLVERR with the word unchanged, and
edge 5 gives OKAY with the word written.

STATUS read 0 while the core was in reset
-----------------------------------------

The control reset cleared the flag's synchronizer to 0, which reads as "not
in reset", so after a control reset ``STATUS`` read 0 until the core's flag
had crossed again, and the access that followed was refused. The new case
``resetstatus`` releases ``ctl_rst_n`` 8 cycles after both resets fall and
``rst_n`` 5, 20 or 40 cycles later, and polls ``STATUS``. On the RTL of
c5869d9 it gave 8 errors at each phase, among them::

  BENCH FAIL cycle 71: STATUS bit 0 read 0 at ctl_clk edge 35, but it must read 1 until edge 38, the fourth after rst_n rose
  BENCH FAIL cycle 77: SHOT_LENGTH read taken at ctl_clk edge 38 returned SLVERR, but an access started after STATUS reads 0 must complete normally
  BENCH FAIL cycle 117: STATUS bit 0 read 0 at ctl_clk edge 58, but it must read 1 while rst_n is low

A synchronizer that resets to 1 would refuse the first access after a
control reset alone, against the interface document. The synchronizer now
has no reset (``rtl/fsc_sync.sv``), so it shows the core's state across a
control reset. The case ends with a control reset alone, whose first access
completes normally.

Both cases run in the reset runs of the bench at both levels
(``+test=resets,domains,stallreset,resetwrite,resetstatus``, phases 0 and
1). The sign-off's bench check on the RTL of c5869d9, with the new bench,
failed both runs (14 of 16 items passed); on the mended RTL all twelve runs
pass.

Layout
------

The mend changes the top alone. Both levels were built again from the kit
in the project's build folder, the partition from an unchanged RTL, and
signed off with ``--record``, which wrote ``runs/signoff.csv``. The
partition came out with the same figures as the second attempt's build of
09d0828, since its RTL and flow are unchanged, and passed. The top failed
one electrical item at the slow corner in both modes::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_crossbar.g_buffer[3].ready$_DFF_PN0_/Q 300.1 fF (at most 300)

The register ends scan chain 12. Its output drives its own
``ready_previous`` register and partition 3's ``desc_ready_i`` within
120 um, and the chain's output buffer ``wire3231`` at the end of a 930 um
wire, which is 281 fF of the 300 fF. The second ECO round had repaired loads
on its estimate before it routed every net again, and the round's own
extraction reads the routed net exactly as the sign-off's does
(0.2999 to 0.3001 pF).

The top's finish stage now mends such a net in metal alone before the fill
(``flow/fsc_top/finish.tcl``, ``flow/lib/spare_eco.tcl``). On the last
round's extraction, each standard-cell output above 98% of its Liberty load
limit gives every load farther away than the nearest free spare
``sg13g2_buf_4`` to that buffer, and only the touched nets are routed::

  eco: u_crossbar.g_buffer[3].ready$_DFF_PN0_/Q at 0.3001 of 0.3 pF gives 4 loads to the spare buffer 71.3 um away
  eco: using spare_dense_2_buf_4_0
  eco: 24144 nets held as they are, 5 nets to route
  eco: detailed route left 0 violations, 0 touched nets without wires
  eco: 0 nets break an antenna rule after the route (antenna.rpt)
  finish: 0 standard-cell outputs over their load limit on the final extraction:

The buffer took the output buffer, its antenna diode, ``desc_ready_i`` and
the diode beside it, so the register drives ``ready_previous`` and the
buffer. The stage took 175 s. ``runs/fsc_top_reset_mend_spares.png`` shows
the top with its 41 spare clusters, the one in use in magenta. The top then
passed sign-off (``signoff run signoff/fsc_top.toml --record`` at 19ccf1f,
30 checks).

================================== ================= ================= =================
Figure                             09d0828           2c9f071 build     With the split
================================== ================= ================= =================
Partition sign-off                 PASS, 29 checks   PASS, 29 checks   (unchanged)
Partition setup / hold             +0.137 / +0.081   +0.137 / +0.081   (unchanged)
Partition power                    2.889 mW          2.889 mW          (unchanged)
Top sign-off                       PASS, 30 checks   **FAIL**,         PASS, 30 checks
                                                     electrical
Top setup / hold                   +0.381 / +0.090   +0.336 / +0.091   +0.336 / +0.094
Top power                          15.782 mW         15.900 mW         15.898 mW
Top cell area                      397,570 um2       396,109 um2       396,109 um2
Top hold buffers                   83                107               107
Top register spread, slow corner   0.227 ns          0.237 ns          0.237 ns
Top port skew                      0.107 ns          0.104 ns          0.104 ns
Top clock slew, typical corner     57.5 ps           60.9 ps           61.6 ps
Flat setup / hold                  +0.137 / +0.040   +0.082 / +0.039   +0.085 / +0.040
Flat spread, slow corner           0.579 ns          0.622 ns          0.614 ns
Mean flat insertion delay          3.255 ns          3.242 ns          3.239 ns
Stricter antenna probe, top        2 gates at 200.4  no gate flagged   no gate flagged
================================== ================= ================= =================

Slack is in ns. The spare cell's area was already counted, so the top's
cell area is unchanged. The route of the touched nets moved the worst clock
slew, at ``u_crossbar.g_buffer[3].second_line[1]``, by 0.7 ps.

Also run on the final layout and passed: the floorplan and spare checks of
both levels (partition 53.0%, spares 2.27% and 171.0 um; top 2.34% and
172.1 um, one spare in use, channels 39.84 um), scan shift at both levels
(4 chains with 2,007 flops, 16 with 10,689), ``make check-withdrawn``,
``make flat-timing`` (which passes on no negative slack), ``make
clock-figures``, ``make power-breakdown`` at both levels with its self-test,
``make integration-figures``, ``make trace-exceptions``, ``make latency``,
``make four-state`` and the stricter antenna probe on both GDS files (no gate
flagged at either level). The partition's checks and ``make four-state``
ran on the 2c9f071 build, whose partition and top RTL the split does not
change. The top's scan shift first failed on the flag's two synchronizer
flops, which keep their value through reset now, until they were listed
among the registers without reset.

Still missed, as in the second attempt: flat hold (+0.040 ns against
+0.05 ns, on ``gen_desc_o[771]``), flat spread (0.614 ns against 0.50 ns),
the top's hold buffers and cell area, and the partition's global-route
overflow of 1. Each stands in ``signoff/pending`` with its cause.
