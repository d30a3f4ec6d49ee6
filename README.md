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

## Targets and results

The whole sign-off run gives SIGNOFF PASS, but the block is **not signed
off**: the project's own current-density check still fails (see Status).
The table gives each target with its measured figure and the run that
produced it. route_03 is the layout of the RTL at commit 7ffc255 built by
the flow of commit fa50150, with the whole sign-off run recorded in
runs/signoff.csv.

| target | specification | measured | run |
|---|---|---|---|
| clk at slow, 1.08 V, 125 C | 8.333 ns (120 MHz) | setup slack +0.926 ns, every mode and corner | route_03, sign-off |
| hold | 50 ps uncertainty | hold slack +0.066 ns (fast corner) | route_03, sign-off |
| tck | 50 ns, asynchronous | met in every mode and corner | route_03, sign-off |
| scan shift | 33.333 ns on clk | setup +1.697 ns, hold +0.078 ns | route_03, sign-off |
| modes | func, shift, memory BIST | all three at slow, typical and fast: 60 of 60 slack items | route_03, sign-off |
| port budgets | north 3.3 ns, south 4.2 ns, test ports 25 ns | sdc and constrained checks pass; port skew 0.075 ns (limit 0.5) | route_03, sign-off |
| utilization | 53% | 53.0% at the floorplan, 55.7% routed | route_03, own check |
| static IR drop | 1.6% at the workload (2% at 1.25 x) | 1.243% (VSS), 0.966% (VDD); figures at each of the five taps per rail from make own-checks | route_03, sign-off and own check |
| supply current density | under 50% of the LEF DC limit at 1.25 x | **fails**: Metal1 rails 2.23 x (VSS) and 2.02 x (VDD) the derated limit, VSS TopVia1 1.32 x | route_03, own check |
| clock trunk current | under the same derated limit | worst 0.174 of it (east spine) | route_03, own check |
| TopMetal2 | left to the chip | no shape drawn | route_03, own check |
| throughput | 512 bins a chirp every 2,048 cycles | chirp_cycles 2048, chirp_bins 512 | bench workload |
| size | about 32,000 cells | 40,952 synthesized (CHANNELS = 4) | route_03, sign-off |
| BIST on the final netlist | passes | bench bist passes on the final netlist (gatesim) | route_03, sign-off |
| verification | 90% lines and branches; mutant bars | 100% and 100%; 28 of 30 and 18 of 20 mutants | route_03, sign-off |

Power on the sustained workload is 88.4 mW at the typical corner.
CHANNELS is 4: the plan's count rule would choose 2 (35,842 cells against
40,908 before scan), but two channels give 256 bins a chirp, below the
required 512 (design specification, Section 11).

## Status

The RTL is frozen at commit 7ffc255, the RTL of the signed-off layout;
from there on an RTL change needs a reason from a report, a review or a
failing test.

Closed: the specification and its review, the reference model and cases,
the complete RTL at full size, the self-checking testbench (nine runs;
100% of lines and branches with one reasoned exclusion; the four surviving
mutants are argued in the verification plan), constraints for the three
modes, synthesis, floorplan, pins, power grid, scan, clock tree, routing,
GDS, the whole sign-off run (SIGNOFF PASS) and seven of the eight own
sign-off scripts.

Open, each with its figure in signoff/pending or below:

- Grid current density (signoff/pending). With five feed points per net,
  the TopMetal1 straps between them are fed sideways through the macros'
  Metal4 bars, the Metal5 straps and the Metal1 rails, which overloads the
  rails near the feed points. Four grid changes were tried
  (runs/pdn_trial.rst); denser Metal5 straps cleared VDD but not VSS.
- The hand-off views (`make handoff`: GDS, abstract LEF, Liberty model and
  SPEF per corner, SDC, netlist) carry no arcs for scan_en, test_mode,
  scan_in and scan_tck_in, because every sign-off mode holds or
  false-paths them; a test-mode model is not made.
- Scan chains 5 and 6 end on cube bank read registers, which take SRAM
  data, so scan_out[6:5] is unknown in functional mode after reset on the
  stitched netlist. The reset-from-X script judges the synthesized netlist,
  where scan_out is tied low.
- The designed clock structure is built in part: the ribs are single
  wires on the double-width rule without buffers along them, and the
  padding buffers stand at the columns in the south band (runs/route_03.rst).
- Metal density rules are not run and no metal fill is drawn.

## Building and testing

The test command, which CI runs from .ci/run, is

    make check

It runs the model's self-test, the sign-off command's lock, design, bench,
coverage and mutant checks, synthesis, the layout flow through placement
with its checks in every mode, equivalence of the placed netlist with the
RTL, the early sign-off and the floorplan and scan check, in about eight
minutes. `make signoff` rebuilds the block from synthesis to GDS, runs the
whole sign-off and then the project's own scripts (`make own-checks`,
whose bad-input tests are `make own-checks-faults`), and `make handoff`
writes the views for chip integration. Other targets: `make bench`, `make cases`, `make synth-sizes`, `make place-picture` and
`make route-picture`.

The project needs the installed sign-off command (`signoff`), OpenROAD,
OpenROAD-flow-scripts, Verilator, KLayout, the IHP SG13G2 kit and the
team's synthesis, layout, simulation and equivalence tools. Which tool runs
each step, their versions and their settings are given in tools/README.rst;
everything that names those tools lives in tools/.
