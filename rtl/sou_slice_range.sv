module sou_slice_range (
  input  logic [7:0]   first,
  input  logic [7:0]   lenm1,
  output logic [255:0] mask
);

  logic [8:0] last_sum;
  logic [7:0] last;
  logic       wraps;

  assign last_sum = {1'b0, first} + {1'b0, lenm1};
  assign last = last_sum[7:0];
  assign wraps = last_sum[8];

  // a range that passes position 255 is the union of its two thermometers
  always_comb begin
    for (int p = 0; p < 256; p++) begin
      if (wraps)
        mask[p] = (p[7:0] >= first) | (p[7:0] <= last);
      else
        mask[p] = (p[7:0] >= first) & (p[7:0] <= last);
    end
  end

endmodule
