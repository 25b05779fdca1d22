# Line coverage of the RTL

## 1 Setup

The top-level testbench (its short cases) and the unit testbenches were
rebuilt with Verilator 5.046 `--coverage-line` (toggle
coverage off) and run once each, without the planted-error reruns of the
unit benches. The runs are made with:

```
tests/coverage/run.sh
```

Neither bench script takes extra Verilator flags, so `tests/coverage/run.sh`
carries its own build commands, copied from `tests/top/run.sh` and
`tests/unit/run.sh` with the coverage flag and one extra source added. The
benches never write coverage data, so `tests/coverage/coverage_dump.v` is
bound into the bench top and writes it from a `final` block. The data files
are merged with `verilator_coverage`, annotated sources are written to
`build/coverage/annotated` and the uncovered lines to
`build/coverage/uncovered.txt`.

A line is a source line that carries a Verilator line or branch point, and
it is covered when any point on it, in any instance and any bench, counted
at least once. Continuous assignments and instances carry no points.
The measured files are those of `rtl/` that synthesis reads, without
`rtl/sim` and without the out-of-context wrapper `rtl/channel/ooc_loop.v`.
Four purely structural files (`pll_proc.v`, `pll_sys.v`, `host_link.v`,
`select4.v`) hold no points, and a file with procedural code but no points fails the run.

## 2 Results

The latest run was made on the RTL of commit 6bee0db (the checkout at commit
355e477) with every unit built: the four short top-level cases (`short`,
`short-domains`, `short-proc`, `short-resets`) and the five unit benches
(accum, loop, fifo, channel, store). It took 22 minutes on a loaded machine,
most of it the top-level cases run one after the other. The merged figures
are listed below.

| Directory      | Lines | Covered | Percent |
|----------------|-------|---------|---------|
| `rtl/accum`    |   581 |     581 | 100.0 % |
| `rtl/capture`  |   338 |     329 |  97.3 % |
| `rtl/channel`  |   460 |     444 |  96.5 % |
| `rtl/clocking` |    94 |      89 |  94.7 % |
| `rtl/common`   |     8 |       8 | 100.0 % |
| `rtl/host`     | 1,087 |   1,011 |  93.0 % |
| `rtl/mask`     |   212 |     212 | 100.0 % |
| `rtl/sdram`    |   445 |     438 |  98.4 % |
| `rtl/top`      |    18 |      18 | 100.0 % |
| Total          | 3,243 |   3,130 |  96.5 % |

```
PASS line coverage 96.5 % meets the 90 % target
```

The run at commit 27a5b85 covered 2,800 of 2,914 lines (96.1 %), and the run
at c3cd166, before the mask test, the store and the SDRAM controller were
built, 1,767 of 1,891 lines (93.4 %).

## 3 Uncovered areas

The least covered files are listed below.

| File                  | Lines | Percent |
|-----------------------|-------|---------|
| `segment_reader.v`    |   146 |  83.6 % |
| `reset_sequencer.v`   |    63 |  92.1 % |
| `snapshot_packer.v`   |   175 |  92.6 % |
| `proc_link.v`         |    54 |  92.6 % |
| `segment_writer.v`    |    77 |  93.5 % |
| `register_master.v`   |   132 |  93.9 % |
| `channel.v`           |   141 |  94.3 % |
| `usb_packets.v`       |   399 |  94.5 % |

The segment reader's missed lines are the cut and offline paths of the
segment FIFO (a store reset while a packet is half written, a second read
held behind one in progress), which the short cases reach only in part. The
trainer and the sequencer still see no failed training, and the remaining
lines of the host link are time-outs and `default` arms of fully decoded
state machines.

## 4 Checks of the run

The script was seen to fail on each bad input below.

| Input                                              | Result                               |
|----------------------------------------------------|--------------------------------------|
| `verilator_coverage` missing from the path         | `FAIL tools`, exit 1                 |
| syntax error in a copy of `analyzer_top.v`         | `FAIL build top: verilator`, exit 1  |
| wrong ID value in a copy of `register_master.v`    | `FAIL run top: exit status 1`, exit 1 |
| target above the measured figure                   | `FAIL line coverage ... below`, exit 1 |
| file with an `always` block and no coverage data   | `FAIL no coverage data`, exit 1      |

The long top-level case was not run under coverage, and its extra lines are
not counted. Toggle and expression coverage were not measured.
