module sou_slice_range (
  input  logic [7:0]   first,
  input  logic [8:0]   last,
  output logic [255:0] mask
);

  // a range that passes position 255 is the union of its two thermometers
  always_comb begin
    for (int p = 0; p < 256; p++) begin
      if (last[8])
        mask[p] = (p[7:0] >= first) | (p[7:0] <= last[7:0]);
      else
        mask[p] = (p[7:0] >= first) & (p[7:0] <= last[7:0]);
    end
  end

endmodule
