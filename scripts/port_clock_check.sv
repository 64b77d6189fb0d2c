// bound into every register file, in the RTL and in the netlists alike, so
// that it sees the macro's own clock and enable pins whatever the hierarchy
// above them; the core clock is the bench's
module sou_port_clock_check (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);

  realtime core_edge = -1.0;
  realtime read_edge = -1.0;
  realtime write_edge = -1.0;
  logic    read_due = 1'b0;
  logic    write_due = 1'b0;
  int      read_reached = 0;
  int      write_reached = 0;
  int      read_stopped = 0;
  int      write_stopped = 0;

  // a port clock that rises after its enable changed in the same time step
  // is an edge that no latch in front of the gate would pass
  always @(posedge rclk) begin
    read_edge = $realtime;
    if (ren_in !== $sampled(ren_in))
      $error("%m: read clock rose after its enable changed at %0t", $realtime);
  end

  always @(posedge wclk) begin
    write_edge = $realtime;
    if (wen_in !== $sampled(wen_in))
      $error("%m: write clock rose after its enable changed at %0t", $realtime);
  end

  // enables as the ports sample them at the core clock's edge
  always @(posedge sou_tb.clk) begin
    core_edge = $realtime;
    read_due = ren_in === 1'b1;
    write_due = wen_in === 1'b1;
  end

  // each enabled edge must have reached its port in the same time step
  always @(negedge sou_tb.clk) begin
    if (core_edge >= 0.0) begin
      if (read_due && read_edge != core_edge)
        $error("%m: read port enabled at %0t but its clock did not rise", core_edge);
      else if (read_due)
        read_reached++;
      else if (read_edge != core_edge)
        read_stopped++;
      if (write_due && write_edge != core_edge)
        $error("%m: write port enabled at %0t but its clock did not rise", core_edge);
      else if (write_due)
        write_reached++;
      else if (write_edge != core_edge)
        write_stopped++;
    end
  end

  final
    $display("port clocks %m: read %0d enabled edges reached, %0d stopped; write %0d reached, %0d stopped",
             read_reached, read_stopped, write_reached, write_stopped);

endmodule

bind fakeregfile_128x64 sou_port_clock_check u_port_clock_check (
  .rclk   (rclk),
  .ren_in (ren_in),
  .wclk   (wclk),
  .wen_in (wen_in)
);
