// Target end of the register bridge, one in each of clk_sys and clk_adc.
// It synchronizes the request level from clk_reg, runs one bus access on the
// held address and data, keeps the read data and holds its acknowledge level
// high until the request falls. A request that falls before the access has
// finished (a clk_reg reset) still lets the access complete.
module hpd_bridge_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        xfer_we,
  input  logic [7:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        bus_req,
  output logic        bus_we,
  output logic [7:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    HOLD
  } state_t;

  state_t state;
  logic req_sync;

  hpd_sync u_req_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(req),
    .sync_out(req_sync)
  );

  // held clk_reg flops, stable while the request is up
  assign bus_we = xfer_we;
  assign bus_addr = xfer_addr;
  assign bus_wdata = xfer_wdata;
  assign bus_req = (state == ACCESS);

  // handshake and bus access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (bus_ack) begin
            state <= HOLD;
            ack <= 1'b1;
          end
        end
        HOLD: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          ack <= 1'b0;
        end
      endcase
    end
  end

  // held read data, no reset
  always_ff @(posedge clk) begin
    if (bus_ack) begin
      rdata <= bus_rdata;
    end
  end

endmodule
