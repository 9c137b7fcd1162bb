# hanko-scrx

hanko-scrx is the subcarrier receiver slice of a point-to-multipoint coherent hub DSP, built for ASAP7 at 1.35 GHz on
a derived SRAM release. It takes four dual-polarization band segments at 1.35 GS/s from the front end, splits each into
16 subcarriers of 67.5 MBd with a polyphase filter bank, equalizes and phase-locks every subcarrier in time-shared
lanes, and hands 16QAM soft symbols to the FEC. Four copies of the hardened partition `scrx_band` do the per-band work.
The top, `scrx_top`, registers the spine pins, runs one frequency loop per remote over all four bands, and holds the
subcarrier-to-remote map and an APB3 port.

![The top level, routed: four bands in a 2x2 array above the south strip](doc/images/scrx_top_small.png)

Release 1.1 is commit `0a4756d` (run r7, the release note in the documents). It is **signed off**: one clean build
gave SIGNOFF PASS at both levels in sign-off's whole runs (`make signoff`), and again under the release bars
(`make signoff-release`), which fail every open item. Every one of the project's own checks passed on both sets of
runs.
Release 1.0 (run r6) was not signed off, because sign-off's `rtl` check of the band paired 2,192 registers only
through its search by behaviour and then failed. Its reading of the RTL named the bits of three arrays differently
from synthesis, so the arrays are now packed words and every register pairs by name. The RTL is frozen at commit
`95c2bca`, proved equal to the first freeze at `8529a80`; see the RTL freeze section of the specification.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| clock at SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | sign-off setup slack: band +11.1 ps, top +30.3 ps | r7 |
| hold, every corner and mode | no negative slack | sign-off hold slack: band +9.2 ps, top +9.3 ps | r7 |
| flat timing of the die | no negative slack, both modes, SS and FF | met: setup +17.0 ps, hold +8.9 ps (FF); port registers within 10.2 ps of their mean clock arrival at SS | r7, `make check-flat-timing` |
| throughput per band | 16 symbols per 20 cycles | 16.00 at every band | r7, bench `workload`, both levels |
| context fetch | within 6 cycles | 4 cycles | assertion in `band_ctx`, every bench run |
| error report to new increment | within 12 cycles | 9, or 12 with four bands at once | assertion in `scrx_top`, every bench run |
| cells, the whole slice | about 324,000 (four bands of 74,000 and a top of 28,000); corrected to about 445,000 (four bands of about 110,000 and a top of about 11,300, see the specification's levels) | 443,297 logic cells in all levels (sign-off's figure): four bands of 108,012 and the top's own 11,249 | r7 |
| band cells | 74,000 planned; corrected to about 110,000 after the first synthesis (run s1), because each lane's filter, tap update and rotations are inherent at 24 filter products a cycle, and one lane cannot reach 16 symbols per 20 cycles | 108,444 synthesized, 115,824 placed | r7 |
| top cells (own) | 28,000 planned; corrected to about 11,300, because one loop pipeline serves all 128 remotes with their state in SRAM | 11,259 synthesized, 16,835 placed | r7 |
| SRAM macros | 34 to 42 | 42 placed | r7 |
| withdrawn 64x256 shape | none | none in the release, a netlist, a DEF or a GDS | CI, r7 |
| partition utilization | 62% routed | 62.4% routed | r7 |
| outline goals | band at most 34,100 um2, top at most 173,500 um2 | band 33,826 um2, top 171,619 um2 | r7 |
| channels between partitions | at most 12 um | 10.8 um | r7 |
| outline | near 1.6:1, long edge south | 522.72 x 328.32 um (1.59:1) | r7 |
| SLVT share | at most 25% | band 14.0%, top 13.3% | r7 |
| signal layers | M1-M5 band, M1-M7 top | as required; sign-off routing check passes | r7 |
| port budgets and port-register skew | 300 ps in, 335 ps out, within 5% | met; skew band 10.9 ps, top 14.1 ps | r7 |
| static IR drop | 1.0% band, 2.0% top | band 0.64% and 0.65%, top 1.32% and 1.39% (VDD and VSS, sign-off) | r7 |
| coverage | 90% of lines and branches | band 100% and 100%, top 99.4% and 99.1% | r7 |
| mutants | 85% of 30, 70% of 20 in control | band 28 and 20, top 30 and 19 (17 by the design's own bench alone, which a release counts) | r7 |
| DRC and LVS | no error beyond a stock block's | pass at both levels, on sign-off's sample of windows (87.3% of the band's area over eight draws and the top's) | r7 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, in the whole runs and under the release bars | r7 |

Run r7 is the build of release 1.1: a clean clone, `make signoff` (sign-off's whole runs, which wrote
`runs/signoff.csv`, then the own checks), `make signoff-release` (the same runs under the release bars, which
compared their figures with that file) and `make handoff check-handoff`. Each run is recorded in the run table
under `runs/`, with its cause, fix and report excerpts.

## Using the repository

The test command is

    make ci

It derives the SRAM release, writes the bench vectors from the reference model, runs the unit tests and sign-off's
lock, design, bench, coverage and mutant checks at both levels, synthesizes both levels and proves them equal to the RTL, routes
both levels at full size, runs the early sign-off and sign-off's layout and timing checks on each, and holds the
layouts to the floorplan, scan and chip targets, and writes and checks the hand-off views. Steps whose inputs are
ready run side by side within a budget of 16 cores (`scripts/ci.py`); a dry run on a clean clone took 20.9 minutes
on an idle machine (the CI time section under `tools/`). It ends with a line `N passed, M failed`.
`.ci/run` installs what it needs first.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs sign-off's whole run at the band and then
at the top, and then the project's own checks: the withdrawn-shape, chip-target, supply-bump, four-state reset,
scan-shift, drop-split and flat-timing scripts. It took 1 hour 54 minutes in run r7 (5 minutes to build both levels,
45 minutes for the band's run on 3 cores, 38 minutes for the top's on 8, 25 minutes for the own checks, beside other
runs) and runs outside CI. Both whole runs write their figures to `runs/signoff.csv`.

`make signoff-release` runs the same whole runs under the release bars, where an open item fails, each in a folder
of its own under `build/signoff/release/`, and then the own checks on those runs. The release runs compare their
figures with `runs/signoff.csv` and write none. In run r7 the band's release run took 43 minutes on 3 cores and the
top's 37 minutes on 8.

`make handoff` writes the views that chip integration receives (GDS, abstract LEF, Liberty of the func and shift
modes at SS, TT and FF, netlist, SPEF and the SDC of each mode for both levels, the south pin order, the SRAM
release script and a manifest) from the routed build into `build/handoff/`, and `make check-handoff` holds them to
the netlists and layouts. The integration notes describe them.

Other targets: `make bench` (both testbenches), `make unit`, `make synth`, `make flow` (layout as far as
`FLOW_TARGET`), `make pictures`, `make flat-timing`.

## Tools

The project needs the sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts as signed
off. The team's synthesis, place-and-route, simulation and equivalence tools are named, with their versions and the
step that each runs, in the tools section under `tools/`. The layout flow is OpenROAD-flow-scripts with the
project's Tcl hooks; Python generates the floorplan and the pin order.

## Documents

The specification is under `doc/`, with the interface, the unit sections, the floorplan, the constraints, the
verification plan, the project's own checks, the integration notes, the design review table and the release note
beside it. The layout pictures there are drawn by the project's picture script from each level's DEF.
