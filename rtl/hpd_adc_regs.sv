// clk_adc register bank, 0x00 to 0x3F: NCO start and shadows, ADC counters.
module hpd_adc_regs
  import hpd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         bus_req,
  input  logic                         bus_we,
  input  logic [7:0]                   bus_addr,
  input  logic [31:0]                  bus_wdata,
  output logic                         bus_ack,
  output logic [31:0]                  bus_rdata,

  input  logic                         epoch_boundary,
  output logic                         nco_start,
  output logic [HARMONICS-1:0][31:0]   nco_inc,
  output logic [HARMONICS-1:0][31:0]   nco_ofs,

  input  logic                         ovr_event,
  input  logic                         lost_event,
  input  logic                         epoch_done
);

  localparam logic [7:0] ADDR_NCO_START = 8'h00;
  localparam logic [7:0] ADDR_OVR_COUNT = 8'h01;
  localparam logic [7:0] ADDR_LOST_COUNT = 8'h02;
  localparam logic [7:0] ADDR_EPOCH = 8'h03;
  localparam logic [7:0] ADDR_NCO_BASE = 8'h10;

  logic        served;
  logic        access;
  logic        write;
  logic [31:0] read_value;

  logic        start_pending;
  logic [15:0] ovr_count;
  logic [15:0] lost_count;
  logic [15:0] epoch_count;

  // bus access, once per request
  assign access = bus_req && !served;
  assign write = access && bus_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
      bus_ack <= 1'b0;
      bus_rdata <= '0;
    end else begin
      served <= bus_req && (served || access);
      bus_ack <= access;
      bus_rdata <= (access && !bus_we) ? read_value : '0;
    end
  end

  // NCO start, taken by the next epoch boundary
  assign nco_start = start_pending && epoch_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      if (write && bus_addr == ADDR_NCO_START && bus_wdata[0]) begin
        start_pending <= 1'b1;
      end else if (nco_start) begin
        start_pending <= 1'b0;
      end
    end
  end

  // counters, a write clears and wins over a count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovr_count <= '0;
      lost_count <= '0;
      epoch_count <= '0;
    end else begin
      if (write && bus_addr == ADDR_OVR_COUNT) begin
        ovr_count <= '0;
      end else if (ovr_event && ovr_count != 16'hFFFF) begin
        ovr_count <= ovr_count + 1'b1;
      end

      if (write && bus_addr == ADDR_LOST_COUNT) begin
        lost_count <= '0;
      end else if (lost_event && lost_count != 16'hFFFF) begin
        lost_count <= lost_count + 1'b1;
      end

      if (epoch_done) begin
        epoch_count <= epoch_count + 1'b1;
      end
    end
  end

  // NCO shadows, each word on its own gated clock.
  // The gates also open during reset: a simulator applies an asynchronous
  // reset only on an event, and a gated flop would otherwise keep its
  // power-up value when the reset is already low at time zero.
  for (genvar k = 0; k < HARMONICS; k++) begin : g_lane
    logic        inc_write;
    logic        ofs_write;
    logic        inc_clk;
    logic        ofs_clk;
    logic [31:0] inc_shadow;
    logic [31:0] ofs_shadow;

    assign inc_write = write && (bus_addr == ADDR_NCO_BASE + 8'(2 * k));
    assign ofs_write = write && (bus_addr == ADDR_NCO_BASE + 8'(2 * k + 1));

    hpd_clock_gate u_inc_gate (
      .clk        (clk),
      .enable     (inc_write || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (inc_clk)
    );

    hpd_clock_gate u_ofs_gate (
      .clk        (clk),
      .enable     (ofs_write || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (ofs_clk)
    );

    always_ff @(posedge inc_clk or negedge rst_n) begin
      if (!rst_n) begin
        inc_shadow <= '0;
      end else begin
        inc_shadow <= bus_wdata;
      end
    end

    always_ff @(posedge ofs_clk or negedge rst_n) begin
      if (!rst_n) begin
        ofs_shadow <= '0;
      end else begin
        ofs_shadow <= bus_wdata;
      end
    end

    assign nco_inc[k] = inc_shadow;
    assign nco_ofs[k] = ofs_shadow;
  end

  // read data
  always_comb begin
    read_value = '0;
    case (bus_addr)
      ADDR_NCO_START: read_value = {31'd0, start_pending};
      ADDR_OVR_COUNT: read_value = {16'd0, ovr_count};
      ADDR_LOST_COUNT: read_value = {16'd0, lost_count};
      ADDR_EPOCH: read_value = {16'd0, epoch_count};
      default: read_value = '0;
    endcase
    for (int k = 0; k < HARMONICS; k++) begin
      if (bus_addr == ADDR_NCO_BASE + 8'(2 * k)) begin
        read_value = nco_inc[k];
      end
      if (bus_addr == ADDR_NCO_BASE + 8'(2 * k + 1)) begin
        read_value = nco_ofs[k];
      end
    end
  end

endmodule
