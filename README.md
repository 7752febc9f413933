# Gretna-DEDUP

Gretna-DEDUP cuts the write streams of an all-flash array controller into
content-defined chunks and fingerprints each chunk with SHA-256. It takes
interleaved 4 KiB pages of 64 write contexts on a 64-bit AXI4-Stream port,
runs a gear rolling hash over 8 bytes per cycle to find chunk ends (1 KiB
minimum, 4 KiB mean, 16 KiB maximum), hashes the chunks in four hash lanes of
two SHA-256 engines each, and gives one 320-bit descriptor per chunk. Memory
BIST (March C- on all 22 SRAMs) and full scan are built in. The target is
ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C).

The design is a top level, `dedup_top`, with two hardened partitions:
`chunker` (`u_chunker`) and `hash_lane`, placed four times (`u_lane0` to
`u_lane3`).

![dedup_top after routing](doc/images/dedup_top_routed.png)

The picture shows the routed top, 505.3 x 251.6 um: the four lanes at the
corners (drawn as their abstracts), the spine with the context SRAMs, the
top's logic and `u_chunker` in its middle, and the east strip with the
descriptor output stage. `make picture-dedup_top` draws it.

**Every level passes its whole sign-off run (SIGNOFF PASS): `chunker`,
`hash_lane` and `dedup_top`, under the release bars too
(`signoff run --release`).** The project's own checks pass too, flat
timing across the levels included, and `signoff/pending` lists nothing.

## Targets

Figures come from commit `53532fe`, built with `make` at its default of 8
threads (the chunker's layout is the same at 4 and 8 threads). The
partitions' layouts are unchanged since `84be855` and the top's since
`965e55d`. Sign-off figures are from the whole `signoff run` of each level
at `53532fe` (records in `runs/signoff_pass.rst`); the SRAMs have
typical-only views, so their timing is an estimate, as is the power of the
partitions and SRAMs at the top.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 943 ps at SS and FF, all modes | WNS +32.8 ps chunker, +1.8 ps hash_lane, +11.4 ps func and mbist top; scan mode +1,549 ps chunker, +1,185 ps hash_lane, +1,088 ps top | sign-off `slack` |
| hold | SS and FF, all modes | +6.3 ps chunker, +11.7 ps hash_lane, +12.2 ps top | sign-off `slack` |
| hold and setup across levels | flat, SS and FF, all modes | hold +34.9 ps at SS, +11.3 ps at FF; setup +11.9 ps func and mbist, +546.8 ps scan | `make check-flat-timing` |
| throughput, 16 contexts | 95% of min(8, 0.95 x engines) | 7.745 bytes per cycle, 102% of 7.6 | testbench run `workload` |
| SHA engines | 8 to 16 in total | 8 (2 per lane) | testbench run `workload` |
| one context alone | about 0.93 bytes per cycle | 0.932 | testbench run `single` |
| size | about 118,000 cells, 22 SRAMs | 12,652 + 4 x 43,841 + 55,059 = 243,075 placed cells, 22 SRAMs; the SHA engines are about twice the planned size, and the top's hold buffers come on top (`runs/top_buffers.rst`); every level is within sign-off's size limit | sign-off `placement`, `size` |
| outline | twice as wide as tall | 505.3 x 251.6 um (2.01) | `make check-measures` |
| utilization | 52% per partition at RTL freeze | 52.0% synthesized in both; 56.8% chunker, 59.2% hash_lane placed and routed | `make check-floorplan`, sign-off `placement` |
| channels | at most 12 um | 11.93 um | `make check-floorplan` |
| SLVT share | at most 25% per level | 4.0% chunker, 9.2% hash_lane, 4.9% top | `make check-measures` |
| routing layers | M1 to M6 in partitions, M7 at the top | as set; routing check clean | sign-off `routing` |
| static IR drop | 1% per partition, 2% at the top | 0.55% chunker, 0.39% hash_lane, 1.92% VDD and 1.69% VSS top | sign-off `ir` |
| clock slew | ASAP7 limit | 30 ps chunker, 30 ps hash_lane, 33 ps top | sign-off `clocks` |
| test muxes on SRAM pins | at most one 2-input mux | one on every pin of all 22 SRAMs | `make check-measures` |
| March C- | all 22 macros within 20,000 cycles | 2,579 cycles, all 22 fail bits seen on the final netlists | `make check-mbist MBIST_STAGE=final` |
| scan chains | at most 350 flops | longest 106 chunker, 245 hash_lane, 321 top; every chain shifts on the final netlists | `make check-scan` |
| coverage | 90% of lines and branches | 100% and 100% at every level | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 97% and 95% chunker, 93% and 95% hash_lane, 87% and 90% top | sign-off `mutants` |
| marks to the lane | within 10 cycles of the last beat | 9 cycles by construction | doc/partitions.rst |

## Sign-off

The project's sign-off is the machine's `signoff` command, configured in
`signoff/`. Every level has had a whole run on the layouts of the commit above
(the top's `levels` check found the partitions' runs on the same GDS and RTL):

| level | verdict | open items |
|---|---|---|
| `chunker` | SIGNOFF PASS, 27 checks; with `--release` 28 | none |
| `hash_lane` | SIGNOFF PASS, 27 checks; with `--release` 28 | none |
| `dedup_top` | SIGNOFF PASS, 29 checks; with `--release` 30 | none |

The release run, `make signoff SIGNOFF_ARGS=--release` on a clean clone of
commit `ebb4520`, rebuilt every level (each GDS byte for byte the same as
that of the commit above), passed the release bars at every level, each
comparing its figures with `runs/signoff.csv`, and ran the own checks on
the final netlists, which all passed. It took 79 minutes at 8 threads
(`runs/signoff_pass.rst`).

Checks that the command does not make are the project's own, in
`scripts/checks` (`make checks`, and `make check-faults`, which breaks a copy
for each check and expects it to fail). All of them pass on the final
netlists and the RTL. Flat timing across the levels missed twice on the
layouts of `300b34b`, on the top's ports, whose budgets count there from a
lane register: setup by 37.2 ps from the core reset synchronizer to
`s_axis_tready`, a false path that the constraints now name, with an
assertion in the bench that shows it, and hold at FF by 2.3 ps on the
ingest inputs, which the ECO now repairs 13 ps beyond their budget
(`runs/flat_timing_close.rst`). The four-state reset check failed on the RTL
alone, which the reset synchronizer's kit flops cured.
`runs/signoff_pass.rst` gives the sign-off runs and `runs/top_grid.rst` what
took the top to its first pass.

The RTL is frozen at commit `541b729`; the specification gives the outline
that each level's cell area sets at 52% utilization. One change has come
since, with its reason from a failing check: the reset synchronizer's
stages became kit flops (`5fa2625`).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs, for every level, the sign-off checks of the design description,
the testbench, coverage and mutants, the bench's assertions (BIST select
quiet cycles and reset release) on the RTL and on broken copies, takes
`hash_lane` through placement, proves that netlist equal to the RTL, runs
the early sign-off of every level and the floorplan and scan check. The
top's bench and mutants run beside the other steps. On a clean clone of
`e0d14d3` with an empty home folder, `.ci/run` passed all 11 steps in 970 s
at 4 threads.

`make` builds every level to GDS (`make final-LEVEL`, with the stages
`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`).
`make signoff` builds every level, runs the whole sign-off of each, the
partitions first, and then the own checks on the final netlists
(`SIGNOFF_ARGS=--release` applies the release bars). `make abstract-LEVEL`
writes a level's LEF and timing views, `make handoff` collects GDS,
netlist, SPEF, DEF, constraints and views of every level in
`build/handoff`, `make scan-lists` copies the chain lists into `scan/`, and
`make checks` runs the own checks. `make model` runs the two Murphi models
(outside CI) and `make model-check` the Python reference model.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools
described in `tools/README.rst`, with the ASAP7 platform of
OpenROAD-flow-scripts. `build/` holds every result and is rebuilt by make
from the committed files; a stage is kept while the content of its inputs
is unchanged.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking
  and the outline at RTL freeze.
- `doc/interface.rst`: ports, registers and behaviour at the ports.
- `doc/partitions.rst`: the ports and protocols between the levels.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table (`runs/table.rst`), sign-off figures
  (`runs/signoff.csv`, written by `signoff run --record`) and a record of
  each run that decided something.
