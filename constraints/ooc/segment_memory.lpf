# ============================================================================
# segment_memory.lpf : segment store clock targets out of context
# ============================================================================
# Each target is about a third above the clock it stands for, except
# sdram_clk. The full design takes back more than a third on the store, so
# sdram_clk is held to 160 MHz, and grade 8 must reach 190 MHz in the report.
FREQUENCY PORT "proc_clk"        93.0 MHz;
FREQUENCY PORT "sdram_clk"      160.0 MHz;
FREQUENCY PORT "sdram_clk_read" 133.0 MHz;
FREQUENCY PORT "sdram_clk_out"  133.0 MHz;
