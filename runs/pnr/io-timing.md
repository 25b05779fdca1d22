Routed I/O Delays of the SDRAM and Bridge Pins
==============================================

The external budgets of the Design Specification (sections 10.3 and 10.4)
rest on FPGA I/O figures that section 10.1 marks as assumed estimates. They
were checked against the routed design for the first time with
`scripts/flow/io_timing.py`, which reads the SDF and the routed netlist that
nextpnr-ecp5 0.11 writes, traces every SDRAM and bridge pin to its register
and that register's clock source, and recomputes the slacks.

The design of commit 5c7dba1 was synthesized with `make synth` and placed and
routed with the nextpnr command of `flow/pnr.sh`, grade 8, seed 2, with
`--sdf` and `--detailed-timing-report` added. The run took 21 minutes and
repeated the committed seed-2 result (proc_clk 81.76 MHz, usb_clk 104.80,
sdram_clk 100.61, sdram_clk_read 262.74, no hold violation). The check ran
with the script of commit f8c75ba in 39 s, using 1.2 GB.

```
python3 scripts/flow/io_timing.py --sdf build/pnr/io-g8-s2/routed.sdf --netlist build/pnr/io-g8-s2/routed.json
```

1 What the timing database holds
--------------------------------

Of the three outputs that nextpnr offers after routing, only the SDF carries
the I/O-cell wires and the clock-buffer wires, with minimum and maximum. The
detailed timing report gives arrival times at timing endpoints, but the
buffer ports are endpoints and start points of the analysis and the I/O-cell
ports towards the pad are ignored, so the I/O-cell hop is not in it. A
`--post-route` script reading `ctx.getNetinfoRouteDelay` gets the same arc
delays as the SDF, maximum only. The script therefore reads the SDF, and the
routed netlist for the pin, cell and clock connections.

The I/O-path figures found in the SDF of this run are listed below (ns).

| Item | Delay | Note |
|---|---|---|
| PLL S output to its global buffer | 0.15 | fixed wire delay |
| usb_clk pin to its global buffer | 0.25 | fixed wire delay |
| Global buffer and global network | 0.00 | every clock sink |
| I/O-cell register to pad (IOLDO) | 0.10 | fixed |
| I/O-cell tristate register to pad (IOLTO) | 0.05 | fixed |
| Pad to I/O cell (PADDI) | 0.05 | fixed |
| I/O-cell input register, clock to fabric output | 0.50 | fixed, fabric side |
| I/O-cell output register setup / hold from fabric | 0.10 / 0.00 | fixed, fabric side |
| Fabric flip-flop clock to Q | 0.33 to 0.40 | grade 8 |
| Fabric flip-flop M setup / hold | 0.00 / 0.23 | grade 8 |

The database does not model the input and output buffers (the I/O buffer
cell has no delay arc), the clock to output of an I/O-cell output register,
the setup and hold of an I/O-cell input register at its pad side, the setting
of an input delay, the PLL (no arcs, so no insertion delay or phase error) and
the global clock network. A routed output figure is therefore a lower bound
of the pin-to-pin delay. It can show an assumed maximum to be too small, but
it cannot confirm a minimum, and setup and hold at an input pin (data path
less clock path) cannot be bounded at all. The script keeps the assumed
figure in those cases and says so.

2 Measured figures
------------------

The figures of every pin group are listed below (ns). Clock is the routed
delay from the clock source to the register's clock pin, path the delay from
the register's clock to the pad (outputs) or from the pad to the register
(inputs), and modelled their sum, compared with the assumed range.

| Group | Pins | Register | Clock source | Clock | Path | Modelled | Assumed | Result |
|---|---|---|---|---|---|---|---|---|
| SDRAM command, DQM, CKE | 24 | I/O cell | PLL S CLKOP | 0.15 | 0.10 | 0.25 | 2.5 to 4.0 | within |
| SDRAM CLK | 1 | I/O cell (ODDRX1F) | PLL S CLKOS | 0.15 | 0.10 | 0.25 | 2.5 to 4.0 | within |
| SDRAM DQ out | 32 | I/O cell | PLL S CLKOS2 | 0.15 | 0.10 | 0.25 | 2.5 to 4.0 | within |
| SDRAM DQ output enable | 32 | I/O cell | PLL S CLKOS2 | 0.15 | 0.05 | 0.20 | 2.5 to 4.0 | within |
| SDRAM DQ in | 32 | I/O cell | PLL S CLKOS2 | 0.15 | 0.05 | not bounded | 0.5 / 0.5 | assumed kept |
| Bridge DATA out | 16 | fabric | usb_clk pin | 0.25 | 0.92 to 1.99 | 2.24 | 5.0 to 7.5 | within, **not I/O cell** |
| Bridge DATA, BE output enable | 18 | fabric, one LUT | usb_clk pin | 0.25 | 1.15 to 3.11 | 3.36 | 5.0 to 7.5 | within, **not I/O cell** |
| Bridge WR_N, RD_N, OE_N | 3 | fabric | usb_clk pin | 0.25 | 1.28 to 1.77 | 2.02 | 5.0 to 7.5 | within, **not I/O cell** |
| Bridge DATA, BE in | 18 | fabric | usb_clk pin | 0.25 | 0.64 to 1.41 | not bounded | 2.0 / 0.0 | **no I/O cell, no input delay** |
| Bridge RXF_N, TXE_N | 2 | fabric | usb_clk pin | 0.25 | 0.72 to 1.09 | not bounded | 2.0 / 0.0 | **no I/O cell, no input delay** |
| Bridge CLK input | 1 | global buffer | | | 0.25 | | | |

BE out is the constant 11 and has no register. Every SDRAM pin register is
in its I/O cell on the PLL S output that section 10.3 names, with a 0.25 ns
modelled part against the assumed 2.5 to 4.0 ns. The clock-to-pad figures
are the same on every SDRAM pin because only fixed wire delays enter them, so
the budget's independent ranges for CLK and the commands are not narrowed.

3 Recomputed slacks
-------------------

Every routed output figure lies below its assumed maximum, so each range is
kept and the slacks are those of sections 10.3 and 10.4.

| Slack | Specification | Recomputed |
|---|---|---|
| SDRAM command setup / hold | 3.875 / 0.825 | 3.875 / 0.825 |
| SDRAM write setup / hold | 3.25 / 1.45 | 3.25 / 1.45 |
| SDRAM read setup / hold | 2.25 / 1.75 | 2.25 / 1.75 |
| Bridge input setup / hold | 1.0 / 1.0 | 1.0 / 1.0 |
| Bridge output setup / hold | 0.5 / 6.0 | 0.5 / 6.0 |

The SDRAM part of the check passes. The bridge part fails, and with it the
whole check, on the register structure and not on a number:

```
FAIL bridge data out (usb_data[0..15]): register in the fabric, budget assumes the I/O cell
FAIL bridge output enable (usb_data[0..15], usb_be[0..1]): register in the fabric, budget assumes the I/O cell
FAIL bridge strobes (usb_wr_n, usb_rd_n, usb_oe_n): register in the fabric, budget assumes the I/O cell
FAIL bridge data in (usb_data[0..15], usb_be[0..1]): register in the fabric, budget assumes the I/O cell
FAIL bridge data in (usb_data[0..15], usb_be[0..1]): no input delay, budget assumes the zero-hold delay
FAIL bridge flags (usb_rxf_n, usb_txe_n): register in the fabric, budget assumes the I/O cell
FAIL bridge flags (usb_rxf_n, usb_txe_n): no input delay, budget assumes the zero-hold delay
io_timing: 7 failure(s)
```

4 Bridge registers
------------------

The bridge pin registers are plain flip-flops in the bridge, so synthesis
places them in the fabric next to the pins (DATA 8 at A16, PIO X85/Y0, is
registered at X85/Y2 and X85/Y3), and one output-enable register at X97/Y2
drives all 18 tristate inputs through an inverter LUT each. No input delay
is instantiated. Section 10.4 assumes I/O-cell registers with the zero-hold
input delay, and states that without the delay the clock network would put
the capture edge into the next data transition. With the database figures the
input setup and hold at the pin come out at 1.16 and -0.16 ns, better than
the assumed 2.0 and 0.0, but only because the global network has no delay in
the database. The real usb_clk insertion delay moves the capture edge later
by that delay, which section 10.4 relies on the input delay to cancel.

In a separate test design, a DELAYG with `DEL_MODE` `SCLK_ZEROHOLD` in front
of an IFS1P3DX was packed by nextpnr 0.11 into the I/O cell with
`DELAY.DEL_VALUE` 0 and no mode bit in the configuration, so the zero-hold
mode may not be available with this tool. That was not pursued further. The
bridge registers and the input delay were left to a change of the bridge
RTL.

That change (commits 4487ab9 to 411ae73) placed every bridge pin register in
its I/O cell, gave every DATA and BE pin its own tristate register, and put a
DELAYG of 120 taps in front of every bridge input (specification 10.4). In
the full-size runs of commit 6bee0db (`pipelined-runs.md` section 4) the check
passes on every run that met its clocks. The bridge part of grade 8 seed 2
reads as follows.

```
group          pins register      clock source     clock min max  path min max modelled     assumed  result
data out         18 I/O cell      usb_clk             0.25  0.25    0.10  0.10     0.35  5.00  7.50  within
output enable    18 I/O cell      usb_clk             0.25  0.25    0.05  0.05     0.30  5.00  7.50  within
strobes           3 I/O cell      usb_clk             0.25  0.25    0.10  0.10     0.35  5.00  7.50  within
data in          18 I/O cell      usb_clk             0.25  0.25    0.15  0.15        -  2.00  0.00  assumed kept
               input delay 120 taps (DELAY.DEL_VALUE)
flags             2 I/O cell      usb_clk             0.25  0.25    0.15  0.15        -  2.00  0.00  assumed kept
io_timing: every pin traced, every figure within its assumed range, every slack met
```

The input setup and hold at the pin stay the assumed 2.0 and 0.0 ns, because
the database models neither the input delay setting nor the insertion delay
it cancels.

5 Check seen to fail
--------------------

Faults were planted in copies of this run's outputs and the SDRAM part was
checked with `--interface sdram`, which passes on the unchanged files.

| Copy | Result |
|---|---|
| unchanged SDF and netlist | exit 0, every pin traced, every slack met |
| SDF with the CLK pin's IOLDO wire at 6.0 ns | exit 1: CLK 6.15 ns beyond the assumed 4.00, command hold -1.325 ns, write hold -0.700 ns |
| netlist with `sdram_a[12]` cut from the port list | exit 1: `FAIL sdram command (sdram_a[12]): no I/O buffer on the pin` |
| SDF cut after 50 MB | exit 1: `not a complete SDF DELAYFILE` |

6 Harness
---------

`flow/io/run.sh` synthesizes, places and routes the SDRAM pin logic, the
bridge and PLL S alone with the pins of the design's own constraint file, and
runs the check, in about 20 s. On grade 8 seed 1 it gives the same SDRAM
figures and the same failures, with bridge paths within 0.5 ns of the full
design.

Not checked: the real buffer, clock-network and PLL delays, which need the
vendor's timing data; the bus turnaround of the DQ and bridge output enables,
for which the budgets give no slack; grade 7 and other seeds.
