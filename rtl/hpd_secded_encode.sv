// Extended Hamming (47,40) encoder for the delay-line words
module hpd_secded_encode (
  input  logic [39:0] data,
  output logic [47:0] code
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

  logic [46:0] positions;

  always_comb begin
    positions = '0;

    // data bits
    for (int index = 0; index < 40; index++) begin
      positions[DATA_POSITION[index]] = data[index];
    end

    // check bits
    for (int check = 0; check < 6; check++) begin
      for (int index = 0; index < 40; index++) begin
        if ((DATA_POSITION[index] & (1 << check)) != 0) begin
          positions[1 << check] = positions[1 << check] ^ data[index];
        end
      end
    end

    // overall parity
    positions[0] = ^positions[46:1];
  end

  assign code = {1'b0, positions};

endmodule
