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

## Release 1.0

Release 1.0 of rx_dfe is the layout route_06: commit 0b94a37 (the RTL
frozen at commit 7ffc255 and the flow of route_05) built from a clean
checkout by `make signoff`, with its hand-off views written by `make
handoff` and read back by `make handoff-check` in the same build at commit
c755b9e, which adds only the fill-margin step (runs/release_1_0.rst). The
views were written and read back again in that build at commits e13a531
and 4778721, which add a pair of timing models for -max and -min to each
mode and corner (runs/handoff_04.rst). Its
whole sign-off run gives **SIGNOFF OPEN**: 28 checks pass, and the one
item that fails is in the drc check, the kit's global TopMetal2 density
minimum (TM2.c), which a block that leaves TopMetal2 to the chip cannot
meet. It stands in signoff/pending as a row whose reason starts with
"tool:", and the project's own density script stands in for it. Only
SIGNOFF PASS counts as signed off, so the block is **not signed off**
while that row stands. All ten of the project's own sign-off scripts pass.
The release run (`signoff run --release`, now also `make release`) was
run on the same build and gives **SIGNOFF FAIL** on that one item alone,
since the release bars fail every open item; every other check passes at
the release bars. The drc check tried again with sign-off 1.6d gives the
same item (runs/drc_02.rst, and again runs/drc_03.rst to runs/drc_37.rst).

The table gives each target with its measured figure from route_06.

| target | specification | measured (route_06) |
|---|---|---|
| clk at slow, 1.08 V, 125 C | 8.333 ns (120 MHz) | setup slack +0.958 ns, every mode and corner |
| hold | 50 ps uncertainty | hold slack +0.069 ns (fast corner) |
| tck | 50 ns, asynchronous | met in every mode and corner |
| scan shift | 33.333 ns on clk | setup +2.048 ns, hold +0.070 ns |
| modes | func, shift, memory BIST | all three at slow, typical and fast: 60 of 60 slack items |
| port budgets | north 3.3 ns, south 4.2 ns, test ports 25 ns | sdc and constrained checks pass; port skew 0.088 ns (limit 0.5) |
| utilization | 53% | 53.0% at the floorplan, 55.8% routed |
| static IR drop | 1.6% at the workload (2% at 1.25 x) | 0.967% (VDD), 0.662% (VSS); at each tap in the integration notes |
| supply current density | under 50% of the LEF DC limit at 1.25 x | worst 0.78 of it (VSS Metal1 rail); TopMetal1 bars 0.24, macro bars 0.33 |
| clock trunk current | under the same derated limit | worst 0.199 of it (trunk) |
| clock slew | the Liberty limits | met at every pin of the tree, every corner and mode |
| TopMetal2 | left to the chip | no shape drawn |
| DRC, LVS, antenna | clean | DRC clean but TM2.c (above), main and extra rules; LVS and antenna clean; the kit's antenna deck without its diode allowance finds no marker (`make antenna-strict`) |
| metal density | the kit's rules | met on every layer but TopMetal2 (Activ 35.3%, Metal1 to Metal5 35.4 to 42.8%, TopMetal1 30.8%) |
| throughput | 512 bins a chirp every 2,048 cycles | chirp_cycles 2048, chirp_bins 512 |
| size | about 32,000 cells | 40,952 synthesized (CHANNELS = 4) |
| outline | die at most 4.951 mm2 | 3,132.96 x 1,580.04 um, 4.950 mm2 |
| BIST | passes, and finds faults | bench bist on RTL and both netlists; 10 fault runs on the RTL and the final netlist |
| hand-off views | GDS, LEF, Liberty, SPEF, SDC, netlist, scan | 28 views, each timing model also as a pair for -max and -min; read back with 0 problems and 33 warnings (runs/handoff_04.rst) |
| verification | 90% lines and branches; mutant bars | 100% and 100%; 28 of 30 and 19 of 20 mutants |

Power on the sustained workload is 88.4 mW at the typical corner.
CHANNELS is 4: the plan's count rule would choose 2 (35,842 cells against
40,908 before scan), but two channels give 256 bins a chirp, below the
required 512 (design specification, Section 11).

## Status

The RTL is frozen at commit 7ffc255; from there on an RTL change needs a
reason from a report, a review or a failing test. No RTL change was made
after it.

Closed: the specification and its review (R1 to R15, N1 to N4 and the
grid's G1 to G4), the reference model and cases, the complete RTL at full
size, the self-checking testbench (ten runs, and a fault bench of ten BIST
fault runs; 100% of lines and branches with one reasoned exclusion; the
surviving mutants are argued in the verification plan), constraints for
the three modes, synthesis, floorplan, pins, the TopMetal1 comb grid with
five taps per net, scan with every chain ending on a reset control
register, clock tree, routing, metal and active fill, GDS, the hand-off
views and their read-back, and the project's own sign-off scripts
(current density, IR at each tap, clock trunk, clock slew, TopMetal2,
utilization, scan shift, reset from X and BIST fault runs on the final
netlist, density).

Open:

- TM2.c in the drc check (signoff/pending, a tool row). The kit's global
  TopMetal2 minimum is met over the chip by its straps and fill. The
  block's own density script passes.
- The fill lies in the GDS only, so sign-off's timing and the hand-off
  parasitics do not see it. `make fill-margin` extracts the final layout
  with the fill as grounded metal, which bounds its capacitance from
  above: the nets' capacitance rises by 14.2%, the slow-corner setup
  slack falls from +0.958 to +0.787 ns and fast hold from +0.069 to
  +0.068 ns (runs/fill_02.rst). The sign-off figures themselves are
  without fill.
- The one timing model of each mode and corner, for a tool that reads
  one library for setup and hold, reads up to 28 ps more slack than the
  netlist at the tck outputs (tdr_tdo, scan_tck_out), because an output
  has one delay table for both. The pair of models read with -max and
  -min, which the integration notes name as the form to use, reads every
  budgeted port's slack within 0.1 ps (runs/handoff_04.rst).
- The release run leaves the kit's extra DRC rules out, as the sign-off
  command does for a block of over 10,000 cells, and `extra_rules` in the
  configuration does not change that. The whole sign-off run of
  `make signoff` applies them: on route_06 they found nothing, and TM2.c
  stayed the only item (runs/drc_02.rst).

## Building and testing

The test command, which CI runs from .ci/run, is

    make check

It runs the model's self-test, the sign-off command's lock, design, bench,
coverage and mutant checks, synthesis, the layout flow through placement
with its checks in every mode, equivalence of the placed netlist with the
RTL, the early sign-off and the floorplan, scan and tap check, in about
eight minutes. `make signoff` rebuilds the block from synthesis to the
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
