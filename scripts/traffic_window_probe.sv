`timescale 1ns/1ps

module traffic_window_probe;

  realtime first_rise_ns = -1.0;
  realtime period_ns = -1.0;
  realtime first_ns = -1.0;
  realtime last_ns = -1.0;
  int      first_cycle = 0;
  int      last_cycle = 0;
  int      records = 0;
  int      off_edge = 0;

  // clock as the bench drives it
  always @(posedge sou_tb.clk) begin
    if (first_rise_ns < 0.0)
      first_rise_ns = $realtime;
    else if (period_ns < 0.0)
      period_ns = $realtime - first_rise_ns;
  end

  // measured records
  always @(sou_tb.measure_accepted) begin
    if (sou_tb.measuring && sou_tb.measure_accepted > 0) begin
      if (sou_tb.clk !== 1'b1)
        off_edge++;
      if (sou_tb.measure_accepted == 1) begin
        first_ns = $realtime;
        first_cycle = sou_tb.measure_first_cycle;
      end
      last_ns = $realtime;
      last_cycle = sou_tb.measure_last_cycle;
      records = sou_tb.measure_accepted;
    end
  end

  // report when the bench stops measuring
  always @(negedge sou_tb.measuring) begin
    if (records == 0)
      $display("TRAFFIC WINDOW ERROR no measured record");
    else if (off_edge > 0)
      $display("TRAFFIC WINDOW ERROR %0d records counted away from a rising clock edge", off_edge);
    else
      $display("TRAFFIC WINDOW from_ns %0.3f to_ns %0.3f first_cycle %0d last_cycle %0d records %0d period_ns %0.3f first_rise_ns %0.3f",
               first_ns, last_ns, first_cycle, last_cycle, records, period_ns, first_rise_ns);
  end

endmodule
