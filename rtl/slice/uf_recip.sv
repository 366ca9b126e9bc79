// Reciprocal R(n) of the merge threshold, floor(4096 / m) >> e.
module uf_recip (
  input  logic [9:0]  size,
  output logic [12:0] recip
);

  logic [4:0]  mantissa;
  logic [2:0]  shift;
  logic [12:0] quotient;

  // TOP FIVE BITS
  always_comb begin
    mantissa = size[4:0];
    shift = 3'd0;
    for (int bit_index = 5; bit_index <= 9; bit_index++) begin
      if (size[bit_index]) begin
        mantissa = 5'(size >> (bit_index - 4));
        shift = 3'(bit_index - 4);
      end
    end
  end

  // FLOOR(4096 / M)
  always_comb begin
    case (mantissa)
      5'd1:  quotient = 13'd4096;
      5'd2:  quotient = 13'd2048;
      5'd3:  quotient = 13'd1365;
      5'd4:  quotient = 13'd1024;
      5'd5:  quotient = 13'd819;
      5'd6:  quotient = 13'd682;
      5'd7:  quotient = 13'd585;
      5'd8:  quotient = 13'd512;
      5'd9:  quotient = 13'd455;
      5'd10: quotient = 13'd409;
      5'd11: quotient = 13'd372;
      5'd12: quotient = 13'd341;
      5'd13: quotient = 13'd315;
      5'd14: quotient = 13'd292;
      5'd15: quotient = 13'd273;
      5'd16: quotient = 13'd256;
      5'd17: quotient = 13'd240;
      5'd18: quotient = 13'd227;
      5'd19: quotient = 13'd215;
      5'd20: quotient = 13'd204;
      5'd21: quotient = 13'd195;
      5'd22: quotient = 13'd186;
      5'd23: quotient = 13'd178;
      5'd24: quotient = 13'd170;
      5'd25: quotient = 13'd163;
      5'd26: quotient = 13'd157;
      5'd27: quotient = 13'd151;
      5'd28: quotient = 13'd146;
      5'd29: quotient = 13'd141;
      5'd30: quotient = 13'd136;
      5'd31: quotient = 13'd132;
      default: quotient = 13'd0;
    endcase
  end

  assign recip = quotient >> shift;

endmodule
