// Per-lane history of the last 64 epochs, with its register window.
// Records from the combiner go to memory 0 for even lanes and memory 1 for odd lanes at {slot, lane[2:1]},
// unless a freeze is in effect. The window reads one record into a 64-bit holding register on HIST_DATA_LO,
// and a record write to the same memory in that cycle goes first, so the read waits one cycle.
module hpd_history
  import hpd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // records from the combiner
  input  logic        rec_valid,
  input  logic [2:0]  rec_lane,
  input  logic [63:0] rec_data,
  input  logic        rec_epoch_start,
  input  logic        rec_epoch_done,

  // register window
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [2:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  // history memory 0, even lanes
  output logic        mem0_enable,
  output logic        mem0_write,
  output logic [7:0]  mem0_addr,
  output logic [63:0] mem0_wdata,
  input  logic [63:0] mem0_rdata,

  // history memory 1, odd lanes
  output logic        mem1_enable,
  output logic        mem1_write,
  output logic [7:0]  mem1_addr,
  output logic [63:0] mem1_wdata,
  input  logic [63:0] mem1_rdata
);

  localparam logic [2:0] HIST_CTRL = 3'd0;
  localparam logic [2:0] HIST_LAST = 3'd1;
  localparam logic [2:0] HIST_INDEX = 3'd2;
  localparam logic [2:0] HIST_DATA_LO = 3'd3;
  localparam logic [2:0] HIST_DATA_HI = 3'd4;
  localparam logic [2:0] LAST_LANE = 3'(HARMONICS - 1);

  // epoch slot and freeze
  logic [5:0] slot;
  logic       freeze_request;
  logic       frozen;
  logic [5:0] last_slot;
  logic       any_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      frozen <= 1'b0;
      last_slot <= '0;
      any_written <= 1'b0;
    end else begin
      if (rec_epoch_start) begin
        frozen <= freeze_request;
      end
      if (rec_epoch_done) begin
        slot <= slot + 6'd1;
      end
      if (rec_epoch_done && !frozen) begin
        last_slot <= slot;
        any_written <= 1'b1;
      end
    end
  end

  // window access decode
  logic        access_active;
  logic        access_start;
  logic        read_low;
  logic        read_high;
  logic [5:0]  index_slot;
  logic [2:0]  index_lane;
  logic [22:0] wdata_unused;

  assign access_start = bus_req && !access_active;
  assign wdata_unused = bus_wdata[31:9];
  assign read_low = access_start && !bus_we && bus_addr == HIST_DATA_LO;
  assign read_high = access_start && !bus_we && bus_addr == HIST_DATA_HI;

  // The request may stay high for a cycle after the acknowledge, so a new access starts only after it has dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_active <= 1'b0;
    end else if (access_start) begin
      access_active <= 1'b1;
    end else if (!bus_req) begin
      access_active <= 1'b0;
    end
  end

  // control and index registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_request <= 1'b0;
      index_slot <= '0;
      index_lane <= '0;
    end else if (access_start && bus_we) begin
      if (bus_addr == HIST_CTRL) begin
        freeze_request <= bus_wdata[0];
      end
      if (bus_addr == HIST_INDEX) begin
        index_slot <= bus_wdata[8:3];
        index_lane <= bus_wdata[2:0];
      end
    end else if (read_high) begin
      if (index_lane >= LAST_LANE) begin
        index_lane <= '0;
        index_slot <= index_slot + 6'd1;
      end else begin
        index_lane <= index_lane + 3'd1;
      end
    end
  end

  // record writes
  logic record_write;
  logic record_write0;
  logic record_write1;

  assign record_write = rec_valid && !frozen;
  assign record_write0 = record_write && !rec_lane[0];
  assign record_write1 = record_write && rec_lane[0];

  // window read, after any record write to the same memory
  logic read_pending;
  logic read_issue;
  logic read_issue0;
  logic read_issue1;
  logic read_on_bus;
  logic read_captured;

  assign read_issue = read_pending && !(index_lane[0] ? record_write1 : record_write0);
  assign read_issue0 = read_issue && !index_lane[0];
  assign read_issue1 = read_issue && index_lane[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_on_bus <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      if (read_low) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
      read_on_bus <= read_issue;
      read_captured <= read_on_bus;
    end
  end

  // SRAM ports
  logic [7:0] record_addr;
  logic [7:0] index_addr;

  assign record_addr = {slot, rec_lane[2:1]};
  assign index_addr = {index_slot, index_lane[2:1]};

  assign mem0_enable = record_write0 || read_issue0;
  assign mem0_write = record_write0;
  assign mem0_addr = record_write0 ? record_addr : index_addr;
  assign mem0_wdata = rec_data;

  assign mem1_enable = record_write1 || read_issue1;
  assign mem1_write = record_write1;
  assign mem1_addr = record_write1 ? record_addr : index_addr;
  assign mem1_wdata = rec_data;

  // SRAM read capture, straight from the macro outputs
  logic [63:0] capture0;
  logic [63:0] capture1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture0 <= '0;
      capture1 <= '0;
    end else begin
      capture0 <= mem0_rdata;
      capture1 <= mem1_rdata;
    end
  end

  // holding register
  // Only the upper half is kept, because HIST_DATA_LO returns the lower half as it is read.
  logic [31:0] holding_high;
  logic [63:0] captured_record;

  assign captured_record = index_lane[0] ? capture1 : capture0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_high <= '0;
    end else if (read_captured) begin
      holding_high <= captured_record[63:32];
    end
  end

  // acknowledge and read data
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (!bus_we) begin
      case (bus_addr)
        HIST_CTRL: register_data[1:0] = {frozen, freeze_request};
        HIST_LAST: register_data[8:0] = {any_written, 2'b00, last_slot};
        HIST_INDEX: register_data[8:0] = {index_slot, index_lane};
        HIST_DATA_HI: register_data = holding_high;
        default: register_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ack <= 1'b0;
      bus_rdata <= '0;
    end else if (read_captured) begin
      bus_ack <= 1'b1;
      bus_rdata <= captured_record[31:0];
    end else if (access_start && !read_low) begin
      bus_ack <= 1'b1;
      bus_rdata <= register_data;
    end else begin
      bus_ack <= 1'b0;
    end
  end

endmodule
