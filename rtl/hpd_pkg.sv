package hpd_pkg;

  // lanes
  parameter int HARMONICS = 4;
  parameter int LANE_BITS = 3;

  // epoch
  parameter int EPOCH_SAMPLES = 64;

  // sample and dump widths
  parameter int ADC_BITS = 12;
  parameter int NCO_BITS = 12;
  parameter int DUMP_BITS = 30;
  parameter int SAMPLE_BITS = 20;
  parameter int SUM_BITS = 25;

  // phase and time
  parameter int PHASE_BITS = 20;
  parameter int TIME_BITS = 40;
  parameter int TIME_FRACTION_BITS = 24;

endpackage
