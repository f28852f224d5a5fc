// Write side of the dump FIFO, on clk_adc.
// At each epoch end the H lane dumps go into one slot of the dump memories,
// one lane per cycle, and the Gray write pointer moves only after the last
// lane, so the reader never sees part of an epoch. A restart request from the
// reader is answered between bursts by clearing the write pointer, with the
// acknowledge one cycle later. Epochs that find the FIFO full, or that end
// before the first answer after a clk_adc reset, are dropped and counted.
module hpd_dump_writer
  import hpd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                epoch_done,
  input  logic                                epoch_restart,
  input  logic                                epoch_ovr,
  input  logic [HARMONICS-1:0][DUMP_BITS-1:0] dump_i,
  input  logic [HARMONICS-1:0][DUMP_BITS-1:0] dump_q,

  output logic                                wr_enable,
  output logic [7:0]                          wr_addr,
  output logic [31:0]                         wr_data_i,
  output logic [31:0]                         wr_data_q,

  input  logic                                sys_reset_n,
  output logic [5:0]                          write_gray,
  input  logic [5:0]                          read_gray,
  input  logic                                restart_req,
  output logic                                restart_ack,

  output logic                                lost_event
);

  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(HARMONICS - 1);

  logic [5:0] read_gray_sync;
  logic [5:0] read_gray_last;
  logic [5:0] read_gray_stable;
  logic [5:0] read_gray_used;
  logic       restart_req_sync;
  logic       sys_running;
  logic       frozen;

  logic       waiting;
  logic       clearing;
  logic       wrapped;
  logic       answer;
  logic       full;
  logic       drop;
  logic       start;

  logic       burst;
  logic       burst_end;
  logic [LANE_BITS-1:0] lane;
  logic       burst_restart;
  logic       burst_lost;
  logic       burst_ovr;
  logic       restart_mark;
  logic       lost_mark;

  logic [5:0] write_count;
  logic [5:0] write_count_next;

  logic [DUMP_BITS-1:0] lane_i;
  logic [DUMP_BITS-1:0] lane_q;

  // reader pointer, request and clk_sys reset pin
  hpd_sync #(
    .WIDTH(6)
  ) u_read_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  hpd_sync u_restart_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(restart_req),
    .sync_out(restart_req_sync)
  );

  hpd_sync u_sys_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(sys_reset_n),
    .sync_out(sys_running)
  );

  // A clk_sys reset clears the read pointer in all bits at once. We take the
  // pointer only after two equal samples, which keeps the jump one cycle
  // behind the synchronized reset pin, and from then on hold the last value
  // until the restart is answered. So a FIFO whose reader is held in reset
  // fills up to exactly 32 unread slots.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b1;
    end else begin
      if (!sys_running) begin
        frozen <= 1'b1;
      end else if (answer) begin
        frozen <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray_last <= '0;
      read_gray_stable <= '0;
    end else begin
      read_gray_last <= read_gray_sync;
      if (sys_running && !frozen && read_gray_sync == read_gray_last) begin
        read_gray_stable <= read_gray_last;
      end
    end
  end

  // Until 32 epochs have been written since the restart the FIFO cannot be
  // full, so the read pointer is taken as zero. The same holds while the
  // acknowledge is up, because the reader clears its pointer when it sees it.
  assign read_gray_used = (restart_ack || !wrapped) ? 6'd0 : read_gray_stable;
  assign full = (write_gray == {~read_gray_used[5:4], read_gray_used[3:0]});

  // epoch decision
  assign drop = epoch_done && (waiting || full);
  assign start = epoch_done && !waiting && !full;

  // restart answer, never inside a burst or on an epoch end
  assign answer = restart_req_sync && !restart_ack && !clearing && !burst && !burst_end && !epoch_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      clearing <= 1'b0;
      restart_ack <= 1'b0;
    end else begin
      if (answer) begin
        waiting <= 1'b0;
      end
      clearing <= answer;
      restart_ack <= clearing || (restart_ack && restart_req_sync);
    end
  end

  // sticky epoch marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_mark <= 1'b1;
      lost_mark <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      if (start) begin
        restart_mark <= 1'b0;
      end else if (drop) begin
        restart_mark <= restart_mark || epoch_restart;
      end

      if (answer || drop) begin
        lost_mark <= 1'b1;
      end else if (start) begin
        lost_mark <= 1'b0;
      end

      lost_event <= drop;
    end
  end

  // lane burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst <= 1'b0;
      burst_end <= 1'b0;
      lane <= '0;
      burst_restart <= 1'b0;
      burst_lost <= 1'b0;
      burst_ovr <= 1'b0;
    end else begin
      if (start) begin
        burst <= 1'b1;
      end else if (burst && lane == LAST_LANE) begin
        burst <= 1'b0;
      end

      if (start) begin
        lane <= '0;
      end else if (burst) begin
        lane <= lane + 1'b1;
      end

      burst_end <= burst && (lane == LAST_LANE);

      if (start) begin
        burst_restart <= restart_mark || epoch_restart;
        burst_lost <= lost_mark;
        burst_ovr <= epoch_ovr;
      end
    end
  end

  // lane select
  always_comb begin
    lane_i = '0;
    lane_q = '0;
    for (int k = 0; k < HARMONICS; k++) begin
      if (lane == LANE_BITS'(k)) begin
        lane_i = dump_i[k];
        lane_q = dump_q[k];
      end
    end
  end

  // memory write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_enable <= 1'b0;
      wr_addr <= '0;
      wr_data_i <= '0;
      wr_data_q <= '0;
    end else begin
      wr_enable <= burst;
      wr_addr <= {write_count[4:0], lane};
      wr_data_i <= {burst_restart, burst_lost, lane_i};
      wr_data_q <= {burst_ovr, lane_q[DUMP_BITS-1], lane_q};
    end
  end

  // Write pointer. It moves in the cycle in which the memory takes the last
  // lane, and is cleared by the answer while the reader ignores it.
  assign write_count_next = write_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_gray <= '0;
      wrapped <= 1'b0;
    end else begin
      if (answer) begin
        write_count <= '0;
        write_gray <= '0;
        wrapped <= 1'b0;
      end else if (burst_end) begin
        write_count <= write_count_next;
        write_gray <= write_count_next ^ (write_count_next >> 1);
        wrapped <= wrapped || write_count_next[5];
      end
    end
  end

endmodule
