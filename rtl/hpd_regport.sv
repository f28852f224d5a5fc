// Register port on clk_reg. It accepts a request from the pins, answers the
// local registers itself and hands every other address to the clk_sys or
// clk_adc bank through a four-phase handshake with held address and data.
// A new transfer starts only when both synchronized acknowledges are low, so
// the held flops never change under an access that a target is still making.
module hpd_regport
  import hpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xfer_we,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,

  output logic        sys_req,
  input  logic        sys_ack,
  input  logic [31:0] sys_rdata,

  output logic        adc_req,
  input  logic        adc_ack,
  input  logic [31:0] adc_rdata
);

  localparam logic [7:0] ID_ADDR = 8'hC0;
  localparam logic [7:0] SCRATCH_ADDR = 8'hC1;
  localparam logic [31:0] ID_VALUE = 32'h4850_4400 + 32'(HARMONICS);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT_ACK
  } state_t;

  state_t state;
  logic armed;
  logic start;
  logic sys_ack_sync;
  logic adc_ack_sync;
  logic target_ack;
  logic [31:0] target_rdata;
  logic [31:0] scratch;
  logic [31:0] local_rdata;

  // acknowledge synchronizers
  hpd_sync u_sys_ack_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(sys_ack),
    .sync_out(sys_ack_sync)
  );

  hpd_sync u_adc_ack_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(adc_ack),
    .sync_out(adc_ack_sync)
  );

  // accept
  // A clk_reg reset drops the request levels, and its minimum length of
  // 8 cycles outlasts any bank access, so both acknowledges are low again
  // when the port leaves reset and a local access answers at once.
  assign start = (state == IDLE) && armed && reg_req && !sys_ack_sync && !adc_ack_sync;

  // held transfer flops, no reset
  always_ff @(posedge clk) begin
    if (start) begin
      xfer_we <= reg_we;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // local registers
  always_comb begin
    case (xfer_addr)
      ID_ADDR: local_rdata = ID_VALUE;
      SCRATCH_ADDR: local_rdata = scratch;
      default: local_rdata = '0;
    endcase
  end

  // selected target
  assign target_ack = adc_req ? adc_ack_sync : sys_ack_sync;
  assign target_rdata = adc_req ? adc_rdata : sys_rdata;

  // transfer sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b1;
      sys_req <= 1'b0;
      adc_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      scratch <= '0;
    end else begin
      reg_ack <= 1'b0;

      if (start) begin
        armed <= 1'b0;
      end else if (!reg_req) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          // 0xC0 and up local, below 0x40 clk_adc, the rest clk_sys
          if (xfer_addr[7:6] == 2'b11) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            reg_rdata <= xfer_we ? '0 : local_rdata;
            if (xfer_we && xfer_addr == SCRATCH_ADDR) begin
              scratch <= xfer_wdata;
            end
          end else begin
            state <= WAIT_ACK;
            adc_req <= (xfer_addr[7:6] == 2'b00);
            sys_req <= (xfer_addr[7:6] != 2'b00);
          end
        end
        WAIT_ACK: begin
          if (target_ack) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            reg_rdata <= xfer_we ? '0 : target_rdata;
            sys_req <= 1'b0;
            adc_req <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
