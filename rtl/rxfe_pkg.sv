package rxfe_pkg;

  // sizing
  parameter int LANES = 3;
  parameter int ANTENNAS = 4;

  // sample widths
  parameter int INPUT_WIDTH = 10;
  parameter int SAMPLE_WIDTH = 12;
  parameter int REDUCED_WIDTH = 8;
  parameter int DIGITAL_GAIN_WIDTH = 8;
  parameter int GAIN_INDEX_WIDTH = 6;
  parameter int TRIG_WIDTH = 12;

  // correlator widths
  parameter int STF_CORR_WIDTH = 23;
  parameter int STF_POWER_WIDTH = 22;
  parameter int LTF_CORR_WIDTH = 34;
  parameter int STF_SUM_CORR_WIDTH = STF_CORR_WIDTH + 2;
  parameter int STF_SUM_POWER_WIDTH = STF_POWER_WIDTH + 2;
  parameter int LTF_SUM_WIDTH = LTF_CORR_WIDTH + 2;

  // counts and words
  parameter int INDEX_WIDTH = 16;
  parameter int FILL_WIDTH = 9;
  parameter int WORD_WIDTH = 16;
  parameter int TIMING_WIDTH = 10;
  parameter int RSSI_WIDTH = 8;

  // lag lengths
  parameter int STF_LAG = 64;
  parameter int LTF_LAG = 256;

endpackage
