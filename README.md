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

![rx_dfe after placement: the bank row in four facing pairs, the FFT delay lines east of it, the window SRAM in the south band](runs/placed.png)

The design is described in doc/: the design specification (doc/spec.rst),
the interface specification (doc/interface.rst), the plan review
(doc/design_review.rst), the reference model (doc/model.rst), the
verification plan (doc/verification.rst) and the integration notes
(doc/integration.rst). The layout runs are recorded in runs/.

## Targets and results

The block is **not signed off**. The table gives each target of the
specification with the latest measured figure and the run and commit that
produced it.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk at slow, 1.08 V, 125 C | 8.333 ns (120 MHz) | placed: WNS 0, worst slack +0.086 ns, ideal clocks | place_01, cd8d17f |
| tck | 50 ns, asynchronous | met at placement | place_01, cd8d17f |
| scan shift | 33.333 ns on clk | shift mode timed at placement, no violation | place_01, cd8d17f |
| uncertainty | setup 0.25 ns, hold 50 ps | in the constraints; sign-off sdc check passes | early sign-off, 34a5e39 |
| modes | func, shift, memory BIST | all three timed and checked at placement | place_01, cd8d17f |
| port budgets | north 3.3 ns, south 4.2 ns, test ports 25 ns | in the constraints; sign-off sdc check passes | early sign-off, 34a5e39 |
| utilization | 53% | 53.0% at the floorplan, 54.0% placed | place_01, cd8d17f |
| throughput | 512 bins a chirp every 2,048 cycles | chirp_cycles 2048, chirp_bins 512 | bench workload, 26c247a |
| size | about 32,000 cells | 40,908 synthesized (CHANNELS = 4) | synthesis, 34a5e39 |
| static IR drop | 2% at 1.25 x peak, 1.6% at the workload | not measured yet | |
| supply current density | under 50% of the LEF DC limit at 1.25 x | not measured yet | |
| clock trunk current | under the same derated limit | not measured yet | |
| BIST on the final netlist | passes | passes on the RTL; netlist not run yet | bench bist, 26c247a |

CHANNELS is 4: the plan's count rule would choose 2 (35,842 cells against
40,908), but two channels give 256 bins a chirp, below the required 512
(design specification, Section 11).

## Status

Closed: the specification and its review, the reference model and cases,
the complete RTL at full size, the self-checking testbench (all nine runs
pass; 100% of lines and branches with one reasoned exclusion; 28 of 30 and
18 of 20 mutants caught, the four survivors argued in the verification
plan), constraints for the three
modes, synthesis, the floorplan, pins, power grid and scan, and placement
at 8.333 ns with its checks, equivalence and the early sign-off.

Open: the clock tree, routing, GDS and the whole sign-off run, the
project's own power and clock-current scripts. Every
open sign-off item stands in signoff/pending with its figure.

## Building and testing

The test command, which CI runs from .ci/run, is

    make check

It runs the model's self-test, the sign-off command's lock, design, bench
and mutant checks, synthesis, the layout flow through placement with its
checks in every mode, equivalence of the placed netlist with the RTL, the
early sign-off and the floorplan and scan check, in about five minutes.
Other targets: `make bench` (the testbench alone), `make cases` (the
reference model's test cases), `make synth-sizes` (cells by unit at four
and two channels) and `make place-picture`.

The project needs the installed sign-off command (`signoff`), OpenROAD,
OpenROAD-flow-scripts, Verilator, the IHP SG13G2 kit and the team's
synthesis, layout, simulation and equivalence tools. Which tool runs each
step, their versions and their settings are given in tools/README.rst;
everything that names those tools lives in tools/.
