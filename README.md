# rx_dfe

rx_dfe is the receive digital front end of a 77 GHz corner-radar
transceiver, built flat in IHP SG13G2 for 120 MHz. Four channels of
single-bit sigma-delta data are decimated to 15 MS/s by fourth-order CICs,
DC removers and two shared halfbands, gated per chirp, windowed,
transformed by a 256-point streaming FFT and written as a radar cube into
eight SRAM banks, from which the Doppler engine reads over a 64-bit port.
A sequencer configures the block over a 32-bit packet link, and memory
BIST over all 13 SRAM macros runs from the chip's TAP through a block test
data register.

![rx_dfe routed: the bank row in four facing pairs across the upper core, the FFT delay lines east of it, the window SRAM and the data path in the south band](runs/rx_dfe_small.png)

The design is described in doc/: the design specification (doc/spec.rst),
the interface specification (doc/interface.rst), the plan review
(doc/design_review.rst), the reference model (doc/model.rst), the
verification plan (doc/verification.rst) and the integration notes
(doc/integration.rst). The layout runs are recorded in runs/.

## Release 1.1

Release 1.1 of rx_dfe is the layout route_08 (runs/route_08.rst): commit
389c052 built from a clean checkout by `make signoff`, and taken again in
the same build from the detailed route through the whole sign-off run and
the project's own scripts at commit f8d22d2, which adds the route patch
below and the SRAM access power of the sign-off configuration. It mends the chirp
index that STATUS showed for one edge after a BIST run or abort, and its
power, IR drop and current density are measured at the required peak
load, with the Doppler port reading a cube word in every cycle. The
outline, pins and taps are those of release 1.0. The detailed route ends
with the scripted Metal2 patch of flow/route_eco.tcl at two notches; the
patch list of release 1.0 is the one at commit 0b94a37.

Its whole sign-off run gives **SIGNOFF OPEN**: 28 checks pass,
and the one item that fails is in the drc check, the kit's global
TopMetal2 density minimum (TM2.c), which a block that leaves TopMetal2 to
the chip cannot meet. It stands in signoff/pending as a row whose reason
starts with "tool:", and the project's own density script stands in for
it. Only SIGNOFF PASS counts as signed off, so the block is **not signed
off** while that row stands. All eleven of the project's own sign-off scripts pass.
The release run (`make release`) on the same build gives **SIGNOFF FAIL**
on that one item alone, since the release bars fail every open item;
every other check passes at the release bars. The drc check tried again on
this layout with sign-off 1.6d gives the same item (runs/drc_38.rst).

The table gives each target with its measured figure from route_08.

| target | specification | measured (route_08) |
|---|---|---|
| clk at slow, 1.08 V, 125 C | 8.333 ns (120 MHz) | setup slack +0.952 ns, every mode and corner |
| hold | 50 ps uncertainty | hold slack +0.031 ns (fast corner) |
| tck | 50 ns, asynchronous | met in every mode and corner |
| scan shift | 33.333 ns on clk | setup +1.916 ns, hold +0.072 ns |
| modes | func, shift, memory BIST | all three at slow, typical and fast: 60 of 60 slack items |
| port budgets | north 3.3 ns, south 4.2 ns, test ports 25 ns | sdc and constrained checks pass; port skew 0.102 ns (limit 0.5) |
| utilization | 53% | 52.98% at the floorplan, 55.8% routed |
| static IR drop | 1.6% at the peak load (2% at 1.25 x) | 0.983% (VDD), 0.815% (VSS); at each tap in the integration notes |
| supply current density | under 50% of the LEF DC limit at 1.25 x | worst 0.566 of it (VDD Metal1 grid); TopMetal1 bars 0.256, macro bars 0.361 |
| clock trunk current | under the same derated limit | worst 0.196 of it (trunk) |
| clock slew | the Liberty limits | met at every pin of the tree, every corner and mode |
| TopMetal2 | left to the chip | no shape drawn |
| DRC, LVS, antenna | clean | DRC clean but TM2.c (above), main and extra rules; LVS and antenna clean; the kit's antenna deck without its diode allowance finds no marker (`make antenna-strict`) |
| metal density | the kit's rules | met on every layer but TopMetal2 (Activ 35.4%, Metal1 to Metal5 36.9 to 44.0%, TopMetal1 31.8%) |
| throughput | 512 bins a chirp every 2,048 cycles | chirp_cycles 2048, chirp_bins 512 |
| size | about 32,000 cells | 41,035 synthesized (CHANNELS = 4) |
| outline | die at most 4.951 mm2 | 3,132.96 x 1,580.04 um, 4.950 mm2 |
| BIST | passes, and finds faults | bench bist on RTL and both netlists; 10 fault runs on the RTL and the final netlist |
| hand-off views | GDS, LEF, Liberty, SPEF, SDC, netlist, scan | 28 views, each timing model also as a pair for -max and -min; read back with 4 problems (the one model's tdr_tdo at the slow corner, see Open) and 23 warnings |
| verification | 90% lines and branches; mutant bars | 100% and 100%; 28 of 30 and 19 of 20 mutants |

Power at the peak load is 101.6 mW at the typical corner. Sign-off's power
run takes the enables of an SRAM's Liberty conditions as independent and
so gives a single-port access about one eighth of its energy. The
configuration adds the rest for the eight banks and the window SRAM,
7.6 mW in all ([power] macro_mw in signoff/rx_dfe.toml), from the kit's
Liberty and the workload's access rates, and `make own-macro-power`
recomputes it from each sign-off run's activity. Without it the run reads
94.0 mW.
CHANNELS is 4: the plan's count rule would choose 2 (35,842 cells against
40,908 before scan), but two channels give 256 bins a chirp, below the
required 512 (design specification, Section 11).

## Status

The RTL is frozen at commit 7ffc255; from there on an RTL change needs a
reason from a report, a review or a failing test. One change was made
after it, at commit 3cdb39d: the chirp index now reads 0 from the edge at
which STATUS[4] falls after a BIST run or abort, which bench run bist (i)
checks and which failed before the change.

Closed: the specification and its review (R1 to R15, N1 to N4 and the
grid's G1 to G4), the reference model and cases, the complete RTL at full
size, the self-checking testbench (ten runs, and a fault bench of ten BIST
fault runs; 100% of lines and branches with one reasoned exclusion; the
surviving mutants are argued in the verification plan), constraints for
the three modes, synthesis, floorplan, pins, the TopMetal1 comb grid with
five taps per net, scan with every chain ending on a reset control
register, clock tree, routing, metal and active fill, GDS, the hand-off
views and their read-back, and the project's own sign-off scripts (SRAM
access power, current density, IR at each tap, clock trunk, clock slew,
TopMetal2, utilization, scan shift, reset from X and BIST fault runs on the
final netlist, density).

Open:

- TM2.c in the drc check (signoff/pending, a tool row). The kit's global
  TopMetal2 minimum is met over the chip by its straps and fill. The
  block's own density script passes.
- The fill lies in the GDS only, so sign-off's timing and the hand-off
  parasitics do not see it. `make fill-margin` extracts the final layout
  with the fill as grounded metal, which bounds its capacitance from
  above: the nets' capacitance rises by 14.7%, the slow-corner setup
  slack falls from +0.952 to +0.772 ns and fast hold rises from +0.031 to
  +0.060 ns (runs/route_08.rst). The sign-off figures themselves are
  without fill.
- The one timing model of each mode and corner, for a tool that reads
  one library for setup and hold, reads up to 52 ps more slack than the
  netlist at tdr_tdo at the slow corner, because an output has one delay
  table for both. That is over the 50 ps that `make handoff-check`
  allows such a table, so the read-back reports it as 4 problems (setup
  and hold, func and shift) and fails. The pair of models read with -max
  and -min, which the integration notes name as the form to use, reads
  every budgeted port's slack within 0.1 ps.
- The SRAM access power that sign-off's power run leaves out is added by
  a fixed [power] macro_mw per macro type, taken from this workload. A
  changed workload or design needs new values, and `make
  own-macro-power` fails when they are off by more than 2%.
- The release run leaves the kit's extra DRC rules out, as the sign-off
  command does for a block of over 10,000 cells, and `extra_rules` in the
  configuration does not change that. The whole sign-off run of
  `make signoff` applies them.

## Building and testing

The test command, which CI runs from .ci/run, is

    make check

It runs the model's self-test, the sign-off command's lock, design, bench,
coverage and mutant checks, synthesis, the layout flow through placement
with its checks in every mode, equivalence of the placed netlist with the
RTL, the early sign-off and the floorplan, scan and tap check, in about
fifteen minutes on this machine (14.5 minutes for commit 6699153). `make signoff` rebuilds the block from synthesis to the
filled GDS, runs the whole sign-off and then the project's own scripts
(`make own-checks`, whose bad-input tests are `make own-checks-faults`),
`make release` runs the release bars on the same layout,
`make handoff` writes the views for chip integration, which `make
handoff-check` reads back (its bad-input tests are `make
handoff-pair-fault` and `make handoff-lef-fault`), `make fill-margin` times the hand-off netlist
with its capacitance raised for the fill that sign-off's extraction does
not see, and with the fill extracted (its bad-input test is `make
fill-margin-fault`), `make antenna-strict`
runs the kit's antenna deck without its diode allowance on the final GDS
(`make antenna-strict-fault`), and `make clock-report` measures the clock
structure. Other targets: `make bench`, `make cases`,
`make synth-sizes`, `make place-picture` and `make route-picture`.

The project needs the installed sign-off command (`signoff`), OpenROAD,
OpenROAD-flow-scripts, Verilator, KLayout, the IHP SG13G2 kit and the
team's synthesis, layout, simulation and equivalence tools. Which tool runs
each step, their versions and their settings are given in tools/README.rst;
everything that names those tools lives in tools/.
