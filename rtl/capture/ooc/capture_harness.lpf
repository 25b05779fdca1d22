# ============================================================================
# capture_harness.lpf : ADC 0 pins and timing targets of the harness
# ============================================================================
FREQUENCY PORT "adc_clk"              210 MHZ;
FREQUENCY NET  "sclk"                 180 MHZ;
FREQUENCY PORT "proc_clk_pin"          93 MHZ;

LOCATE COMP "adc_clk"            SITE "N6";
LOCATE COMP "adc_data[0]"        SITE "J6";
LOCATE COMP "adc_data[1]"        SITE "H4";
LOCATE COMP "adc_data[2]"        SITE "F5";
LOCATE COMP "adc_data[3]"        SITE "F2";
LOCATE COMP "adc_data[4]"        SITE "E4";
LOCATE COMP "adc_data[5]"        SITE "D2";
LOCATE COMP "adc_data[6]"        SITE "E3";
LOCATE COMP "adc_data[7]"        SITE "D4";
LOCATE COMP "adc_test_pattern"   SITE "C4";
IOBUF  PORT "adc_clk"            IO_TYPE=LVDS25 DIFFRESISTOR=100;
IOBUF  PORT "adc_data[0]"        IO_TYPE=LVDS25 DIFFRESISTOR=100;
IOBUF  PORT "adc_data[1]"        IO_TYPE=LVDS25 DIFFRESISTOR=100;
IOBUF  PORT "adc_data[2]"        IO_TYPE=LVDS25 DIFFRESISTOR=100;
IOBUF  PORT "adc_data[3]"        IO_TYPE=LVDS25 DIFFRESISTOR=100;
IOBUF  PORT "adc_data[4]"        IO_TYPE=LVDS25 DIFFRESISTOR=100;
IOBUF  PORT "adc_data[5]"        IO_TYPE=LVDS25 DIFFRESISTOR=100;
IOBUF  PORT "adc_data[6]"        IO_TYPE=LVDS25 DIFFRESISTOR=100;
IOBUF  PORT "adc_data[7]"        IO_TYPE=LVDS25 DIFFRESISTOR=100;
IOBUF  PORT "adc_test_pattern"   IO_TYPE=LVCMOS25;

LOCATE COMP "proc_clk_pin"       SITE "D13";
LOCATE COMP "capture_rst"        SITE "C19";
LOCATE COMP "proc_rst"           SITE "B19";
LOCATE COMP "capture_signature"  SITE "A18";
LOCATE COMP "proc_signature"     SITE "A19";
IOBUF  PORT "proc_clk_pin"       IO_TYPE=LVCMOS33;
IOBUF  PORT "capture_rst"        IO_TYPE=LVCMOS33;
IOBUF  PORT "proc_rst"           IO_TYPE=LVCMOS33;
IOBUF  PORT "capture_signature"  IO_TYPE=LVCMOS33;
IOBUF  PORT "proc_signature"     IO_TYPE=LVCMOS33;
