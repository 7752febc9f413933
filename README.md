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

The picture shows the routed top, 494.1 x 247.9 um: the four lanes at the
corners (drawn as their abstracts), the spine with the context SRAMs, the
top's logic and `u_chunker` in its middle, and the east strip with the
descriptor output stage. `make picture-dedup_top` draws it.

**Every level passes its whole sign-off run (SIGNOFF PASS): `chunker`,
`hash_lane` and `dedup_top`.** The project's own checks pass too, flat
timing across the levels included. The release bars (`signoff run
--release`) pass at every level too, on a clean clone of `32c19d6`, whose
layouts are those of `25c8b82`. One target is
missed: the design is placed as 181,764 cells against the specification's
118,000 or so (180,566 before the reset alignment, 192,327 before the third
size reduction, 211,906 before the second and 231,995 before the first). The
locked cell counts that sign-off's size check reads are twice the
specification's estimates, so the check passes, and `signoff/pending` lists
the miss as a row of the project's own (`placed-cells`).

## Targets

Figures come from commit `25c8b82`, built with `make` at its default of 8
threads, after the reset alignment (`runs/reset_alignment.rst`). The
partitions' GDS is byte for byte that of `13edff5`, after the third size
reduction (`runs/third_size_reduction.rst`), and the top was laid out anew.
Sign-off figures are from the whole `signoff run --record` of each level on
those layouts, in the main checkout (records in
`runs/reset_alignment.rst`). The SRAMs have
typical-only views, so their timing is an estimate, as is the power of the
partitions and SRAMs at the top.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup | 943 ps at SS and FF, all modes | WNS +37.1 ps chunker, +35.4 ps hash_lane, +49.4 ps func and mbist top; scan mode +1,541 ps chunker, +1,134 ps hash_lane, +1,203 ps top | sign-off `slack` |
| hold | SS and FF, all modes | +9.3 ps chunker, +9.3 ps hash_lane, +5.5 ps top (FF) | sign-off `slack` |
| hold and setup across levels | flat, SS and FF, all modes | hold +31.7 ps at SS, +9.3 ps at FF; setup +35.9 ps func and mbist, +467.0 ps scan | `make check-flat-timing` |
| throughput, 16 contexts | 95% of min(8, 0.95 x engines) | 7.745 bytes per cycle, 102% of 7.6 | testbench run `workload` |
| SHA engines | 8 to 16 in total | 8 (2 per lane) | testbench run `workload` |
| one context alone | 0.93 bytes per cycle or more | 0.932 | testbench run `single` |
| size | about 118,000 cells, 22 SRAMs | **missed**: 11,641 + 4 x 35,169 + 29,447 = 181,764 placed cells, 22 SRAMs; the SHA engines are about twice the planned size, over a fifth of the synthesized cells (22%) are inverters behind scan flops that have an inverted output only, and the lane carries 4,404 setup and 718 hold buffers; synthesis at high effort and partition inputs padded for hold from 45 ps after the mean clock arrival took 11,761 cells out (`runs/third_size_reduction.rst`), after 19,579 in the second size reduction; a later trial with fewer placement buffers was not kept (`runs/placement_buffers.rst`); the top's new layout after the reset alignment added 1,198 cells (`runs/reset_alignment.rst`); every level is within sign-off's size limit, whose locked cell counts are twice the estimates (`signoff/pending`) | sign-off `placement`, `size` |
| outline | twice as wide as tall | 494.1 x 247.9 um (1.99; the check allows 1%) | `make check-measures` |
| utilization | 52% per partition at RTL freeze | 52.0% synthesized in both; cells and SRAMs over the core after routing 56.8% chunker, 58.2% hash_lane | `make check-floorplan`, sign-off's cell and core areas |
| channels | at most 12 um | 11.93 um | `make check-floorplan` |
| SLVT share | at most 25% per level | 1.9% chunker, 7.6% hash_lane, 0.7% top | `make check-measures` |
| routing layers | M1 to M6 in partitions, M7 at the top | as set; routing check clean | sign-off `routing` |
| static IR drop | 1% per partition, 2% at the top | 0.67% chunker, 0.69% hash_lane, 1.74% VDD and 1.59% VSS top | sign-off `ir` |
| clock slew | ASAP7 limit | 34 ps chunker, 33 ps hash_lane, 37 ps top | sign-off `clocks` |
| test muxes on SRAM pins | at most one 2-input mux | one on every pin of all 22 SRAMs | `make check-measures` |
| March C- | all 22 macros within 20,000 cycles | 2,579 cycles, all 22 fail bits seen on the final netlists | `make check-mbist MBIST_STAGE=final` |
| scan chains | at most 350 flops | longest 106 chunker, 243 hash_lane, 321 top, ordered along the clock tree; every chain shifts on the final netlists | `make check-scan` |
| coverage | 90% of lines and branches | 100% and 100% at every level | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 97% and 95% chunker, 93% and 95% hash_lane, 93% and 90% top | sign-off `mutants` |
| marks to the lane | within 10 cycles of the last beat | 9 cycles by construction | doc/partitions.rst |

## Sign-off

The project's sign-off is the machine's `signoff` command, configured in
`signoff/`. Every level has had a whole run with `--record` on the layouts
of the commit above, in the main checkout, `lock` included (the top's
`levels` check found the partitions' runs on the same GDS and RTL):

| level | verdict | open items |
|---|---|---|
| `chunker` | SIGNOFF PASS, 27 checks | none of the command's |
| `hash_lane` | SIGNOFF PASS, 27 checks | none of the command's |
| `dedup_top` | SIGNOFF PASS, 29 checks | none of the command's |

`signoff/pending` holds one row of the project's own, `placed-cells`, for
the size target above. The command leaves such rows out of its verdict.

The release run, `make signoff SIGNOFF_ARGS=--release` on a clean clone of
commit `32c19d6` with an empty build folder, rebuilt every level from the
committed files to GDS byte for byte that of the main checkout (checked by
MD5), passed the release bars at every level (27, 27 and 29 checks, the
`record` check included) and then every own check, in 111 minutes at 8
threads, beside a CI run for 38 of those minutes
(`runs/reset_alignment.rst`). Before the reset alignment, the same run had
passed in the same way on a clean clone of commit `cf6ce8a`, in 83 minutes
(`runs/third_size_reduction.rst`). Before the third size reduction, it
had passed on a clean clone of commit `ccb1897`, in 93 minutes
(`runs/second_size_reduction.rst`). The `lock` check was not
applicable in any of them, since a clone has no locked limits beside it. Before the second size
reduction the same run had passed on clones of `009e445`, `824c94e` and
`72bc857`. An earlier release run, on a clone of `1f79d8c`, failed only the
top's `record` check, because that commit did not yet hold the top's new
figures in `runs/signoff.csv`.

Checks that the command does not make are the project's own, in
`scripts/checks` (`make checks`, and `make check-faults`, which breaks a copy
for each check and expects it to fail). `make checks` passes on the final
netlists and the RTL of the current layouts, and `make check-faults` saw
every check fail on its broken copy. After the size reduction, flat hold at FF
first missed by 9.9 ps on the ingest inputs, because the top padded the
reduced lanes' clock pins against an assumed latency; it now pads against
each partition's measured one (`runs/size_reduction.rst`). Without the
layout tool's crosstalk buffers the ingest inputs missed flat hold by 6.7 ps
(`runs/crosstalk_cures.rst`); the top's ECO now pads them from scratch
against the flat reference at both corners, and flat hold read +10.0 ps
(`runs/second_size_reduction.rst`), +7.2 ps after the third size
reduction and +9.3 ps on the top's new layout after the reset alignment. On a trial layout of that reduction, flat setup missed by
13.5 ps on the ingest inputs: the register that flat timing took as the
budgets' reference arrived 29.6 ps after the mean late arrival of all
registers at SS, which the ECO's estimate of the flat reference did not
foresee; that layout was not kept
(`runs/third_size_reduction.rst`). A later trial, in which placement kept
none of its timing passes' buffers and `scan_en` got a shallower tree,
placed 177,729 cells and passed sign-off at every level, but flat setup
missed by 1.8 ps on `s_axis_tid[0]` for the same cause, and it was not kept
(`runs/placement_buffers.rst`). Flat timing across the levels missed twice on the
layouts of `300b34b`, on the top's ports, whose budgets count there from a
lane register: setup by 37.2 ps from the core reset synchronizer to
`s_axis_tready`, a false path that the constraints now name, with an
assertion in the bench that shows it, and hold at FF by 2.3 ps on the
ingest inputs, which the ECO then repaired 13 ps beyond their budget
(`runs/flat_timing_close.rst`). The four-state reset check failed on the RTL
alone, which the reset synchronizer's kit flops cured.
`runs/signoff_pass.rst` gives the sign-off runs and `runs/top_grid.rst` what
took the top to its first pass.

The RTL is frozen at commit `541b729`. Three changes have come since, each
with its reason from a report or a failing check: the reset synchronizer's
stages became kit flops (`5fa2625`), clock gates and a leaner chaining
sum took 4,468 cells out of each lane and 4,545 out of the top's own logic
(`d24b8cb`, for the size miss; `runs/size_reduction.rst`), and the top's
reset and register port were mended for two faults that the testbench runs
`reset_pulse` and `reset_register` show (`25c8b82`; design review L-5 and
L-6; `runs/reset_alignment.rst`). Synthesis at
high effort (`8590665`, a change of the tools only) gave smaller cell areas
again. At 52% utilization the synthesized cell and SRAM areas of the
current RTL and synthesis give these outlines (the specification, section
*Outline at RTL freeze*, derives them; at the freeze the lane was
175.770 x 119.880 um and the die 505.328 x 251.640 um):

| level | cells (um2) | SRAMs (um2) | die, width x height (um) |
|---|---|---|---|
| `chunker` | 1,263.3 | 175.6 | 54.702 x 54.810 |
| `hash_lane` | 4,499.7 | 5,617.9 | 170.154 x 117.990 |
| `dedup_top` | 2,968.1 | 6,224.4 | 494.096 x 247.860, set by the partitions |

## Building and testing

The test command, which CI runs, is:

    make ci

It runs, for every level, the sign-off checks of the design description,
the testbench, coverage and mutants, the bench's assertions (BIST select
quiet cycles and reset release) on the RTL and on broken copies, takes
`hash_lane` through placement, proves that netlist equal to the RTL, runs
the early sign-off of every level and the floorplan and scan check. The
top's bench and mutants run beside the other steps. On a clean clone of
`d929f5a` with an empty home folder, `.ci/run` passed all 11 steps in
2,472 s at 4 threads, with nothing else running (on a clone of `32c19d6` in
2,290 s beside a release run, on a clone of `25c8b82` in
1,622 s beside the top's sign-off run, on a clone of `af4e7f6` in 1,402 s
beside a release run, and in 1,551 s
on a clone of `496b9e2`, beside a whole sign-off run).

`make` builds every level to GDS (`make final-LEVEL`, with the stages
`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`).
`make signoff` builds every level, runs the whole sign-off of each, the
partitions first, and then the own checks on the final netlists
(`SIGNOFF_ARGS=--release` applies the release bars). `make abstract-LEVEL`
writes a level's LEF and timing views, `make handoff` collects GDS,
netlist, SPEF, DEF, constraints, scan chain list and views of every level in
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
