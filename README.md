# hanko-scrx

hanko-scrx is the subcarrier receiver slice of a point-to-multipoint coherent hub DSP, built for ASAP7 at 1.35 GHz on
a derived SRAM release. It takes four dual-polarization band segments at 1.35 GS/s from the front end, splits each into
16 subcarriers of 67.5 MBd with a polyphase filter bank, equalizes and phase-locks every subcarrier in time-shared
lanes, and hands 16QAM soft symbols to the FEC. Four copies of the hardened partition `scrx_band` do the per-band work.
The top, `scrx_top`, registers the spine pins, runs one frequency loop per remote over all four bands, and holds the
subcarrier-to-remote map and an APB3 port.

![The top level, routed: four bands in a 2x2 array above the south strip](doc/images/scrx_top_small.png)

Release 1.2 is commit `d01b138` (run r8, the release note in the documents). It is **signed off**: one clean build
gave SIGNOFF PASS at both levels in sign-off's whole runs (`make signoff`), and the top again under the release bars
(the band's release run was not made), and every one of the project's own checks passed. It replaces the filter bank's
prototype with a least-squares design that rejects the neighbouring subcarriers, so that a band may have every
subcarrier on, each anywhere in the lane's range of -6 dB to +3 dB, while its 8-bit input keeps to the input limit of
the specification (Polyphase filter bank, Neighbouring subcarriers). Its 16QAM decisions are then wrong only at the
rare rates that the specification gives for a subcarrier at -6 dB at the reset configuration (Equalizer lane,
Operating range).
The RTL is frozen at commit `a9d6240`; see the RTL freeze section of the specification.
No ECO script or metal patch exists for the earlier layouts. The proof that the RTL of `95c2bca` equals the first
freeze runs at that commit as `make equivalence-freeze FREEZE_COMMIT=8529a80`.

## Targets and results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| clock at SS 0.63 V 100 C | 1.35 GHz (740.7 ps) | sign-off setup slack: band +13.2 ps, top +3.0 ps | r8 |
| hold, every corner and mode | no negative slack | sign-off hold slack: band +9.5 ps, top +1.8 ps | r8 |
| flat timing of the die | no negative slack, both modes, SS and FF | met: setup +9.7 ps, hold +1.8 ps (FF); port registers within 9.5 ps of their mean clock arrival at SS | r8, `make check-flat-timing` |
| throughput per band | 16 symbols per 20 cycles | 16.00 at every band | r8, bench `workload`, both levels |
| loaded band | with every subcarrier on, each from -6 dB to +3 dB, within the specification's input limit: no wrong decision at a clip, and those of a -6 dB subcarrier at the rates that the specification gives (Equalizer lane, Operating range) | met in every run within the limit, 12.7 to 20.1 dB below full scale: no wrong decision at a clip or of a subcarrier from -1.7 dB to +3 dB, and the -6 dB rates are those runs' figures | m1 and m2, reference model |
| neighbour rejection | neighbours may differ by 9 dB, the lane's range | -42.6 dB of an adjacent subcarrier's power reaches the channel (root-raised-cosine 0.15), so two neighbours 9 dB up leave 30.6 dB below the wanted one | filter bank design script |
| context fetch | within 6 cycles | 4 cycles | assertion in `band_ctx`, every bench run |
| error report to new increment | within 12 cycles | 9, or 12 with four bands at once | assertion in `scrx_top`, every bench run |
| cells, the whole slice | about 324,000 (four bands of 74,000 and a top of 28,000); corrected to about 445,000 (four bands of about 110,000 and a top of about 11,300, see the specification's levels) | 446,761 logic cells in all levels (sign-off's figure): four bands of 108,878 and the top's own 11,249 | r8 |
| band cells | 74,000 planned; corrected to about 110,000 after the first synthesis (run s1), because each lane's filter, tap update and rotations are inherent at 24 filter products a cycle, and one lane cannot reach 16 symbols per 20 cycles | 109,417 synthesized, 117,649 placed | r8 |
| top cells (own) | 28,000 planned; corrected to about 11,300, because one loop pipeline serves all 128 remotes with their state in SRAM | 11,259 synthesized, 17,285 placed | r8 |
| SRAM macros | 34 to 42 | 42 placed | r8 |
| withdrawn 64x256 shape | none | none in the release, a netlist, a DEF or a GDS | CI, r8 |
| partition utilization | 62% routed | 62.5% routed | r8 |
| outline goals | band at most 34,100 um2, top at most 173,500 um2 | band 34,001 um2, top 172,470 um2 | r8 |
| channels between partitions | at most 12 um | 10.8 um | r8 |
| outline | near 1.6:1, long edge south | 525.312 x 328.32 um (1.60:1) | r8 |
| SLVT share | at most 25% | band 9.1%, top 13.5%, chip 9.3% | r8 |
| signal layers | M1-M5 band, M1-M7 top | as required; sign-off routing check passes | r8 |
| port budgets and port-register skew | 300 ps in, 335 ps out, within 5% | met; skew band 6.4 ps, top 12.9 ps | r8 |
| static IR drop | 1.0% band, 2.0% top | band 0.65% and 0.65%, top 1.40% and 1.48% (VDD and VSS, sign-off) | r8 |
| coverage | 90% of lines and branches | band 100% and 100%, top 99.4% and 99.1% | r8 |
| mutants | 85% of 30, 70% of 20 in control | band 28 and 20, top 30 and 19 (17 by the design's own bench alone, which a release counts) | r8 |
| DRC and LVS | no error beyond a stock block's | pass at both levels, on sign-off's sample of windows (75.3% of the band's area over three draws and the top's) | r8 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels in the whole runs, and the top under the release bars | r8 |

Run r8 is the build of release 1.2: a clean clone, `make signoff` (sign-off's whole runs, which wrote
`runs/signoff.csv`, then the own checks), the top's run under the release bars, which compared its figures with
that file, and `make handoff check-handoff`. The band's run under the release bars was not run for this release.
Each run is recorded in the run table under `runs/`, with its cause, fix and report excerpts.

## Using the repository

The test command is

    make ci

It derives the SRAM release, writes the bench vectors from the reference model, runs the unit tests and sign-off's
lock, design, bench, coverage and mutant checks at both levels, synthesizes both levels and proves them equal to the RTL, routes
both levels at full size, runs the early sign-off and sign-off's layout and timing checks on each, and holds the
layouts to the floorplan, scan and chip targets, and writes and checks the hand-off views. Steps whose inputs are
ready run side by side within a budget of 16 cores (`scripts/ci.py`); a dry run on a clean clone took 20.9 minutes
on an idle machine in release 1.1, and 79 minutes with a budget of 10 cores beside the band's whole run in run r8
(the CI time section under `tools/`). It ends with a line `N passed, M failed`.
`.ci/run` installs what it needs first.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs sign-off's whole run at the band and then
at the top, and then the project's own checks: the withdrawn-shape, chip-target, supply-bump, four-state reset,
scan-shift, drop-split and flat-timing scripts. It took 4 hours 16 minutes in run r8 (12 minutes to build both levels,
97 minutes for the band's run on 3 cores beside a CI dry run, 76 minutes for the top's on 8, 71 minutes beside the top's release run for the own
checks) and runs outside CI. Both whole runs write their figures to `runs/signoff.csv`.

`make signoff-release` runs the same whole runs under the release bars, where an open item fails, each in a folder
of its own under `build/signoff/release/`, and then the own checks on those runs. The release runs compare their
figures with `runs/signoff.csv` and write none. In run r7 the band's release run took 43 minutes on 3 cores and the
top's 37 minutes on 8. In run r8 only the top's release run was made (82 minutes on 8 cores, beside the own checks; SIGNOFF PASS, 30 passed, record 19 of 19).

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
