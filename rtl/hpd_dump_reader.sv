// Read side of the dump FIFO, on clk_sys.
// Once the synchronized write pointer has passed a slot, its H lanes are read
// from both dump memories together, one lane at a time, and handed on as
// stream items, and the read pointer moves after the last lane. After a
// clk_sys reset, or at the first slot boundary after a clk_adc reset was seen,
// we raise the restart request and clear the read pointer when it is
// answered. Nothing is read until the four-phase handshake has completed.
module hpd_dump_reader
  import hpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   adc_reset_n,

  input  logic [5:0]             write_gray,
  output logic [5:0]             read_gray,
  output logic                   restart_req,
  input  logic                   restart_ack,

  output logic                   rd_enable,
  output logic [7:0]             rd_addr,
  input  logic [31:0]            rd_data_i,
  input  logic [31:0]            rd_data_q,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [LANE_BITS-1:0]   out_lane,
  output logic                   out_first,
  output logic                   out_last,
  output logic [SAMPLE_BITS-1:0] out_i,
  output logic [SAMPLE_BITS-1:0] out_q,
  output logic                   out_restart,
  output logic                   out_filling,
  output logic                   out_lost,
  output logic                   out_ovr,
  output logic                   out_single,
  output logic                   out_double
);

  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(HARMONICS - 1);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    HOLD,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;

  logic       adc_running;
  logic       restart_ack_sync;
  logic       restart_needed;
  logic       restart_pending;

  logic [5:0] write_gray_sync;
  logic [5:0] write_gray_stage3;
  logic [5:0] write_gray_stage4;
  logic [5:0] write_gray_stable;

  logic [5:0] read_count;
  logic [5:0] read_count_next;
  logic [LANE_BITS-1:0] lane;
  logic       move;

  logic [SAMPLE_BITS+1:0] capture_i;
  logic [SAMPLE_BITS:0]   capture_q;
  logic [9:0]             rd_data_i_unused;
  logic [10:0]            rd_data_q_unused;

  // clk_adc reset pin, acknowledge and write pointer
  hpd_sync u_adc_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(adc_reset_n),
    .sync_out(adc_running)
  );

  // The acknowledge resets high, so after a clk_sys reset we wait until the
  // writer really shows it low before raising a new request.
  hpd_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(restart_ack),
    .sync_out(restart_ack_sync)
  );

  hpd_sync #(
    .WIDTH(6)
  ) u_write_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  // A clk_adc reset clears the write pointer in all bits at once. We take the
  // pointer only after two equal samples, which keeps the jump at least one
  // cycle behind the synchronized reset pin, so restart_pending hides it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_stage3 <= '0;
      write_gray_stage4 <= '0;
      write_gray_stable <= '0;
    end else begin
      write_gray_stage3 <= write_gray_sync;
      write_gray_stage4 <= write_gray_stage3;
      if (write_gray_stage3 == write_gray_stage4) begin
        write_gray_stable <= write_gray_stage4;
      end
    end
  end

  // clk_adc reset seen, kept until the request is raised
  assign restart_pending = restart_needed || !adc_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_needed <= 1'b1;
    end else begin
      if (!adc_running) begin
        restart_needed <= 1'b1;
      end else if (state == IDLE && !restart_ack_sync) begin
        restart_needed <= 1'b0;
      end
    end
  end

  // slot sequence and restart handshake
  assign move = (state == HOLD) && (!out_valid || out_ready);
  assign read_count_next = read_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      restart_req <= 1'b0;
      read_count <= '0;
      read_gray <= '0;
      lane <= '0;
      rd_enable <= 1'b0;
      rd_addr <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (restart_pending) begin
            if (adc_running && !restart_ack_sync) begin
              state <= REQUEST;
              restart_req <= 1'b1;
            end
          end else if (write_gray_stable != read_gray) begin
            state <= READ;
            lane <= '0;
            rd_enable <= 1'b1;
            rd_addr <= {read_count[4:0], {LANE_BITS{1'b0}}};
          end
        end
        READ: begin
          state <= WAIT;
          rd_enable <= 1'b0;
        end
        WAIT: begin
          state <= HOLD;
        end
        HOLD: begin
          if (move) begin
            if (lane == LAST_LANE) begin
              state <= IDLE;
              read_count <= read_count_next;
              read_gray <= read_count_next ^ (read_count_next >> 1);
            end else begin
              state <= READ;
              lane <= lane + 1'b1;
              rd_enable <= 1'b1;
              rd_addr <= {read_count[4:0], lane + 1'b1};
            end
          end
        end
        REQUEST: begin
          if (restart_ack_sync) begin
            state <= RELEASE;
            restart_req <= 1'b0;
            read_count <= '0;
            read_gray <= '0;
          end
        end
        RELEASE: begin
          if (!restart_ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture straight at the memory outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_i <= '0;
      capture_q <= '0;
    end else begin
      capture_i <= rd_data_i[31:10];
      capture_q <= {rd_data_q[31], rd_data_q[29:10]};
    end
  end

  // fraction bits below the sample, and the copy of the Q sign
  assign rd_data_i_unused = rd_data_i[9:0];
  assign rd_data_q_unused = {rd_data_q[30], rd_data_q[9:0]};

  // stream A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_restart <= 1'b0;
      out_lost <= 1'b0;
      out_ovr <= 1'b0;
    end else begin
      if (move) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end

      if (move) begin
        out_lane <= lane;
        out_first <= (lane == '0);
        out_last <= (lane == LAST_LANE);
        out_i <= capture_i[SAMPLE_BITS-1:0];
        out_q <= capture_q[SAMPLE_BITS-1:0];
        out_restart <= capture_i[SAMPLE_BITS+1];
        out_lost <= capture_i[SAMPLE_BITS];
        out_ovr <= capture_q[SAMPLE_BITS];
      end
    end
  end

  assign out_filling = 1'b0;
  assign out_single = 1'b0;
  assign out_double = 1'b0;

endmodule
