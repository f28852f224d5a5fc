// Register bank of the clk_sys domain, 0x40 to 0xBF.
// Every local access is made at the first edge that sees bus_req, and the
// acknowledge follows in the next cycle with the read data taken from the
// registers in that cycle. The history window (0x70 to 0x74) is passed
// straight to the history unit, which gives its own acknowledge.
module hpd_sys_regs
  import hpd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            bus_req,
  input  logic                            bus_we,
  input  logic [7:0]                      bus_addr,
  input  logic [31:0]                     bus_wdata,
  output logic                            bus_ack,
  output logic [31:0]                     bus_rdata,

  output logic [4:0]                      ma1_length_m1,
  output logic                            ma1_length_write,
  output logic [4:0]                      ma2_length_m1,
  output logic                            ma2_length_write,

  input  logic                            ma1_single_event,
  input  logic                            ma1_double_event,
  input  logic                            ma2_single_event,
  input  logic                            ma2_double_event,

  output logic                            inj_arm,
  output logic                            inj_section,
  output logic [2:0]                      inj_lane,
  output logic [5:0]                      inj_bit_a,
  output logic [5:0]                      inj_bit_b,
  output logic                            inj_two,
  input  logic                            ma1_inj_done,
  input  logic                            ma2_inj_done,

  output logic [HARMONICS-1:0][5:0]       harm_m,
  output logic [HARMONICS-1:0][24:0]      scale,
  output logic [HARMONICS-1:0][15:0]      gain_t,
  output logic [HARMONICS-1:0][15:0]      gain_r,

  input  logic                            est_valid,

  output logic                            hist_req,
  output logic                            hist_we,
  output logic [2:0]                      hist_addr,
  output logic [31:0]                     hist_wdata,
  input  logic                            hist_ack,
  input  logic [31:0]                     hist_rdata
);

  localparam logic [7:0] MA1_LENGTH = 8'h40;
  localparam logic [7:0] MA2_LENGTH = 8'h41;
  localparam logic [7:0] ECC_COUNT_BASE = 8'h42;
  localparam logic [7:0] ECC_INJECT = 8'h46;
  localparam logic [7:0] EST_COUNT = 8'h68;

  localparam logic [4:0] CONTROL_PAGE = 5'h08;
  localparam logic [4:0] HARM_M_PAGE = 5'h09;
  localparam logic [4:0] SCALE_PAGE = 5'h0A;
  localparam logic [4:0] GAIN_T_PAGE = 5'h0B;
  localparam logic [4:0] GAIN_R_PAGE = 5'h0C;
  localparam logic [4:0] STATUS_PAGE = 5'h0D;
  localparam logic [4:0] HIST_PAGE = 5'h0E;

  logic hist_select;
  logic access;
  logic write_strobe;
  logic local_ack;
  logic [31:0] read_data;
  logic [2:0] lane;
  logic [17:0] ecc_inject;
  logic [3:0][15:0] ecc_count;
  logic [3:0] ecc_event;
  logic [15:0] est_count;

  // address decode
  assign hist_select = (bus_addr[7:3] == HIST_PAGE) && (bus_addr[2:0] <= 3'd4);
  assign access = bus_req && !hist_select && !local_ack;
  assign write_strobe = access && bus_we;
  assign lane = bus_addr[2:0];

  // history window
  assign hist_req = bus_req && hist_select;
  assign hist_we = bus_we;
  assign hist_addr = bus_addr[2:0];
  assign hist_wdata = bus_wdata;

  assign bus_ack = local_ack || hist_ack;
  assign bus_rdata = hist_select ? hist_rdata : read_data;

  // read mux
  always_comb begin
    read_data = '0;
    case (bus_addr[7:3])
      CONTROL_PAGE: begin
        case (bus_addr[2:0])
          3'd0: read_data[4:0] = ma1_length_m1;
          3'd1: read_data[4:0] = ma2_length_m1;
          3'd2: read_data[15:0] = ecc_count[0];
          3'd3: read_data[15:0] = ecc_count[1];
          3'd4: read_data[15:0] = ecc_count[2];
          3'd5: read_data[15:0] = ecc_count[3];
          3'd6: read_data[17:0] = ecc_inject;
          default: read_data = '0;
        endcase
      end
      HARM_M_PAGE: begin
        for (int k = 0; k < HARMONICS; k++) begin
          if (lane == 3'(k)) begin
            read_data[5:0] = harm_m[k];
          end
        end
      end
      SCALE_PAGE: begin
        for (int k = 0; k < HARMONICS; k++) begin
          if (lane == 3'(k)) begin
            read_data[24:0] = scale[k];
          end
        end
      end
      GAIN_T_PAGE: begin
        for (int k = 0; k < HARMONICS; k++) begin
          if (lane == 3'(k)) begin
            read_data[15:0] = gain_t[k];
          end
        end
      end
      GAIN_R_PAGE: begin
        for (int k = 0; k < HARMONICS; k++) begin
          if (lane == 3'(k)) begin
            read_data[15:0] = gain_r[k];
          end
        end
      end
      STATUS_PAGE: begin
        if (bus_addr == EST_COUNT) begin
          read_data[15:0] = est_count;
        end
      end
      default: read_data = '0;
    endcase
  end

  // local acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_ack <= 1'b0;
    end else begin
      local_ack <= access;
    end
  end

  // moving-average lengths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ma1_length_m1 <= 5'd31;
      ma2_length_m1 <= 5'd31;
      ma1_length_write <= 1'b0;
      ma2_length_write <= 1'b0;
    end else begin
      ma1_length_write <= write_strobe && (bus_addr == MA1_LENGTH);
      ma2_length_write <= write_strobe && (bus_addr == MA2_LENGTH);
      if (write_strobe && bus_addr == MA1_LENGTH) begin
        ma1_length_m1 <= bus_wdata[4:0];
      end
      if (write_strobe && bus_addr == MA2_LENGTH) begin
        ma2_length_m1 <= bus_wdata[4:0];
      end
    end
  end

  // ECC error counters, clear wins over a count
  assign ecc_event = {ma2_double_event, ma2_single_event, ma1_double_event, ma1_single_event};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_count <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (write_strobe && bus_addr == ECC_COUNT_BASE + 8'(index)) begin
          ecc_count[index] <= '0;
        end else if (ecc_event[index] && ecc_count[index] != 16'hFFFF) begin
          ecc_count[index] <= ecc_count[index] + 16'd1;
        end
      end
    end
  end

  // error injection, a new write wins over the section's done pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_inject <= '0;
    end else begin
      if (write_strobe && bus_addr == ECC_INJECT) begin
        ecc_inject <= bus_wdata[17:0];
      end else if (ma1_inj_done || ma2_inj_done) begin
        ecc_inject[0] <= 1'b0;
      end
    end
  end

  assign inj_arm = ecc_inject[0];
  assign inj_section = ecc_inject[1];
  assign inj_lane = ecc_inject[4:2];
  assign inj_bit_a = ecc_inject[10:5];
  assign inj_bit_b = ecc_inject[16:11];
  assign inj_two = ecc_inject[17];

  // record counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_count <= '0;
    end else if (est_valid) begin
      est_count <= est_count + 16'd1;
    end
  end

  // lane settings, one gated clock per register, also open during reset
  // so that the gated flops see their reset in simulation
  for (genvar k = 0; k < HARMONICS; k++) begin : g_lane
    logic harm_m_clk;
    logic scale_clk;
    logic gain_t_clk;
    logic gain_r_clk;
    logic [5:0] harm_m_value;
    logic [24:0] scale_value;
    logic [15:0] gain_t_value;
    logic [15:0] gain_r_value;

    hpd_clock_gate u_harm_m_gate (
      .clk        (clk),
      .enable     ((write_strobe && bus_addr == {HARM_M_PAGE, 3'(k)}) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (harm_m_clk)
    );

    hpd_clock_gate u_scale_gate (
      .clk        (clk),
      .enable     ((write_strobe && bus_addr == {SCALE_PAGE, 3'(k)}) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (scale_clk)
    );

    hpd_clock_gate u_gain_t_gate (
      .clk        (clk),
      .enable     ((write_strobe && bus_addr == {GAIN_T_PAGE, 3'(k)}) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gain_t_clk)
    );

    hpd_clock_gate u_gain_r_gate (
      .clk        (clk),
      .enable     ((write_strobe && bus_addr == {GAIN_R_PAGE, 3'(k)}) || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (gain_r_clk)
    );

    always_ff @(posedge harm_m_clk or negedge rst_n) begin
      if (!rst_n) begin
        harm_m_value <= '0;
      end else begin
        harm_m_value <= bus_wdata[5:0];
      end
    end

    always_ff @(posedge scale_clk or negedge rst_n) begin
      if (!rst_n) begin
        scale_value <= '0;
      end else begin
        scale_value <= bus_wdata[24:0];
      end
    end

    always_ff @(posedge gain_t_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_t_value <= '0;
      end else begin
        gain_t_value <= bus_wdata[15:0];
      end
    end

    always_ff @(posedge gain_r_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_r_value <= '0;
      end else begin
        gain_r_value <= bus_wdata[15:0];
      end
    end

    assign harm_m[k] = harm_m_value;
    assign scale[k] = scale_value;
    assign gain_t[k] = gain_t_value;
    assign gain_r[k] = gain_r_value;
  end

endmodule
