# Simulation models

The files in this directory are behavioural models of the ECP5 primitives that
the RTL instantiates. Their ports and parameters match the yosys ECP5 cell
library, so the same RTL runs in Verilator, in Icarus and in synthesis. The
synthesis flow never reads this directory.

## 1 Models

The capture models are listed below.

| Model       | Behaviour                                                                 |
|-------------|---------------------------------------------------------------------------|
| `ECLKSYNCB` | passes `ECLKI`, a high `STOP` gates the clock while it is low              |
| `CLKDIVF`   | divides by 2 or 4 from the rising edge of `CLKI`, `RST` clears the output |
| `DELAYF`    | transport delay of tap x 25 ps, 128 taps, `LOADN`, `MOVE`, `DIRECTION`    |
| `DELAYG`    | fixed transport delay of `DEL_VALUE` x 25 ps                              |
| `IDDRX2F`   | samples `D` on both `ECLK` edges and hands four bits to `SCLK`, `Q0` earliest |

The tap of 25 ps and the bit order are assumed (ECP5 and ECP5-5G High-Speed
I/O Interface, sections Input/Output DELAY and Generic DDR). `DIRECTION` low
adds delay. `CFLAG` is set by a move that hits either end of the range.
`ALIGNWD` and the `CLKDIVF` ratio 3.5 are not modelled, and a model reports
them on the console.

`IDDRX2F` returns a random bit when `D` changed less than 200 ps before the
sampling edge. This window stands for the setup and hold time of the input
register and gives every lane a transition zone of 8 taps, so the passing
window of a clean lane is about 87 taps wide.

## 2 Driving the ADC pins

The models need Verilator `--timing` (or Icarus) and a timebase of 1 ps. They
carry `` `timescale 1ps / 1ps``, so they must be read before the RTL, or
Verilator must be given `--timescale 1ps/1ps`. A testbench drives the pins of
one ADC as follows:

1. `clk_pin` is a 210 MHz square wave. Every edge, rising and falling, starts
   one sample, so the unit interval is 2,381 ps (4,762 ps clock period in
   whole picoseconds). Sample `n` starts at edge `n`.
2. `data_pin[b]` carries bit `b` of sample `n` from edge `n` plus the lane's
   skew until edge `n + 1` plus the same skew. The order on the pins is
   therefore one sample per edge with no other framing, and the word boundary
   of the capture is free.
3. Skew is injected by the testbench itself, by launching each lane's
   transitions later by its own skew in ps. Skews must be zero or positive.
   Jitter can be added the same way per transition.
4. While `test_pattern` is high, the samples are 0xA5 and 0x5A on alternate
   edges. Training starts 256 `sclk` cycles after the release of
   `capture_rst`, which covers the switching time of the ADC.
5. `proc_clk` must run at exactly 2/3 of the `sclk` frequency (14,286 ps
   against 4,762 ps), with any fixed phase. A drifting `proc_clk` shows up as
   a FIFO error once the drift reaches a few words.

One bit period is 2,381 / 25 = 95.2 taps, and the 128 taps span 1.34 bit
periods. The trainer assumes that lanes differ by less than one bit period,
because a pattern that alternates every sample cannot tell a late lane from an
early one. Lanes with a larger difference are aligned to the wrong sample.

Each data pin must be driven from its own variable. Verilator 5.046 missed
edges when the eight bits of one vector were written by separate timed
processes, and the models then saw the data late.

## 3 Run time

Training takes 123 us of simulated time after the release of `capture_rst`.
One ADC simulates at about 27 us per second of wall time in Verilator, so
training alone takes about five seconds. Every edge of a data pin schedules
one event in its `DELAYF`, so the cost grows with the number of ADCs and the
data activity.
