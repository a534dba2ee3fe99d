# Bulkhead-PPM

Bulkhead-PPM is the photon time-tag slot synchronizer and PPM demapper of a deep-space optical ground receiver. It takes 24-bit photon time tags (8 ps LSB) from an external time-to-digital converter over a 96 MHz source-synchronous link, locks a slot grid to them with a photon-driven delay-locked loop, folds the tags into ping-pong histograms, estimates signal and background flux per window, and writes a 3-bit log-likelihood ratio for every data slot to a 57.6 MHz decoder link. It is one flat chip in IHP SG13G2 at 115.2 MHz, with 81 pads and eight RM_IHPSG13_2P_512x32_c2_bm_bist macros.

![Placed chip](runs/placed.png)

**The design is not signed off.** This revision reaches global placement; clock trees, routing, GDS and the full sign-off run are not built yet, and placed timing misses the target by the amount in the table below.

## Targets against measured results

| target (specification) | measured | run |
|---|---|---|
@@TARGETS@@

## Using the repository

The project needs the installed tools of the IHP SG13G2 machine image: `signoff` (the project's sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3 with numpy and pytest, gcc, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design and bench checks, synthesis through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make model` | the reference model's unit tests, the R x P drift check over 10^10 updates and the one-second ring fill (about 3 minutes) |
| `make synth floorplan pdn place` | the flow stages, each saving a database under `build/flow/` |
| `make timing` | placed timing in the four modes |

`build/` is a link to a folder outside the repository in local work; CI starts from an empty one.

## Documents

- `doc/spec.rst`: the specification (units, arithmetic, window sizes)
- `doc/interface.rst`: pins, link formats, registers, TAP, resets, colliding requests
- `doc/floorplan.rst`: floorplan, clocking and power plan with the derived sizes
- `doc/design_review.rst`: the review table
- `doc/verification.rst`, `doc/model.rst`, `doc/integration.rst`
- `runs/`: the run table and a record of each run that decided something

## Open items

Every miss stands in `signoff/pending` with its figure. Checks that this revision does not run at all: clock tree synthesis, routing, GDS, DRC, LVS, extracted timing, power, IR drop, gate-level simulation, coverage and mutants, the scan shift simulation and the four-state simulation. The process monitor in the northeast keep-out is not placed, because its layout and connection details are not available to the project.
