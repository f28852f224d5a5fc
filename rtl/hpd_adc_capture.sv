// ADC pin registers, sample fan-out and epoch framing, on clk_adc.
// The pin registers take a sample at every edge, and the first edge after
// reset gives sample 0. Two register stages fan each sample out to one copy
// per multiplier, with the lane's first and last marks beside it. The epoch's
// restart and over-range flags are collected at the pins and held from its
// last sample until its dumps are ready.
module hpd_adc_capture
  import hpd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [ADC_BITS-1:0]                  adc_data,
  input  logic                                 adc_ovr,

  input  logic                                 nco_start,
  output logic                                 epoch_boundary,

  output logic [HARMONICS-1:0][ADC_BITS-1:0]   sample_i,
  output logic [HARMONICS-1:0][ADC_BITS-1:0]   sample_q,
  output logic [HARMONICS-1:0]                 sample_first,
  output logic [HARMONICS-1:0]                 sample_last,

  output logic                                 epoch_done,
  output logic                                 epoch_restart,
  output logic                                 epoch_ovr,
  output logic                                 ovr_event
);

  localparam int GROUPS = 3;

  logic [ADC_BITS-1:0] pin_data;
  logic                pin_ovr;
  logic [5:0]          pin_count;
  logic                pin_first;
  logic                pin_last;

  logic                ovr_collect;
  logic                restart_collect;
  logic [2:0]          done_delay;

  logic [GROUPS-1:0][ADC_BITS-1:0] group_data;
  logic [GROUPS-1:0]               group_first;
  logic [GROUPS-1:0]               group_last;

  // pin registers and sample count
  // The count resets to 63, so the first capture after reset is sample 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_ovr <= 1'b0;
      pin_count <= 6'd63;
      pin_first <= 1'b0;
      pin_last <= 1'b0;
    end else begin
      pin_data <= adc_data;
      pin_ovr <= adc_ovr;
      pin_count <= pin_count + 1'b1;
      pin_first <= (pin_count == 6'd63);
      pin_last <= (pin_count == 6'd62);
    end
  end

  assign epoch_boundary = pin_first;
  assign ovr_event = pin_ovr;

  // epoch flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovr_collect <= 1'b0;
      restart_collect <= 1'b0;
      epoch_ovr <= 1'b0;
      epoch_restart <= 1'b0;
    end else begin
      if (pin_first) begin
        ovr_collect <= pin_ovr;
        restart_collect <= nco_start;
      end else begin
        ovr_collect <= ovr_collect || pin_ovr;
      end

      if (pin_last) begin
        epoch_ovr <= ovr_collect || pin_ovr;
        epoch_restart <= restart_collect;
      end
    end
  end

  // epoch end, aligned with the mixer dump registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= '0;
      epoch_done <= 1'b0;
    end else begin
      done_delay <= {done_delay[1:0], pin_last};
      epoch_done <= done_delay[2];
    end
  end

  // Fan-out, 1 to 3 to one copy per multiplier. The keep attribute stops
  // synthesis from merging the equal copies back into one register.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_data[g] <= '0;
        group_first[g] <= 1'b0;
        group_last[g] <= 1'b0;
      end else begin
        group_data[g] <= pin_data;
        group_first[g] <= pin_first;
        group_last[g] <= pin_last;
      end
    end
  end

  for (genvar k = 0; k < HARMONICS; k++) begin : g_lane
    localparam int GROUP = k * GROUPS / HARMONICS;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_i[k] <= '0;
        sample_first[k] <= 1'b0;
        sample_last[k] <= 1'b0;
      end else begin
        sample_i[k] <= group_data[GROUP];
        sample_first[k] <= group_first[GROUP];
        sample_last[k] <= group_last[GROUP];
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_q[k] <= '0;
      end else begin
        sample_q[k] <= group_data[GROUP];
      end
    end
  end

endmodule
