// Extended Hamming (47,40) decoder for the delay-line words
module hpd_secded_decode (
  input  logic [47:0] code,
  output logic [39:0] data,
  output logic [46:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Code position of every data bit, skipping the check positions
  function automatic logic [39:0][5:0] data_positions();
    logic [39:0][5:0] position_of;
    int index;
    index = 0;
    for (int position = 3; position < 47; position++) begin
      if ((position & (position - 1)) != 0) begin
        position_of[index] = position[5:0];
        index++;
      end
    end
    return position_of;
  endfunction

  localparam logic [39:0][5:0] DATA_POSITION = data_positions();

  logic [5:0]  syndrome;
  logic        parity;
  logic [46:0] flip;

  // syndrome and parity
  always_comb begin
    syndrome = '0;
    for (int check = 0; check < 6; check++) begin
      for (int position = 1; position < 47; position++) begin
        if ((position & (1 << check)) != 0) begin
          syndrome[check] = syndrome[check] ^ code[position];
        end
      end
    end
  end

  assign parity = ^code[46:0];

  // classification
  assign single_error = parity && syndrome <= 6'd46;
  assign double_error = parity ? syndrome > 6'd46 : syndrome != 6'd0;

  // correction
  always_comb begin
    for (int position = 0; position < 47; position++) begin
      flip[position] = single_error && syndrome == position[5:0];
    end
  end

  assign corrected = code[46:0] ^ flip;

  always_comb begin
    for (int index = 0; index < 40; index++) begin
      data[index] = corrected[DATA_POSITION[index]];
    end
  end

endmodule
