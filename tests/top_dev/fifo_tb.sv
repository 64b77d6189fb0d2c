module fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CREDITS = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic        push_valid = 1'b0;
  logic [29:0] push_data = '0;
  logic        out_valid;
  logic [29:0] out_data;
  logic        out_ready = 1'b1;
  logic        pop;

  sou_top_fifo u_fifo (
    .clk        (clk),
    .rst_sync_n (rst_n),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_data  (push_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .pop        (pop)
  );

  // the bench holds the producer to the credit count, as the admission does

  int cycle = 0;
  int errors = 0;
  int outstanding = 0;
  int pushed = 0;
  int popped = 0;
  int max_outstanding = 0;
  int push_cycle [$];
  logic [29:0] expected [$];
  int ready_percent = 100;
  int push_percent = 100;
  int bypass_latency_seen = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // transfers are taken at the rising edge, where the registers still show the old cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $error("pop with nothing pushed");
          errors++;
        end else begin
          if (out_data != expected[0]) begin
            $error("popped %h, expected %h", out_data, expected[0]);
            errors++;
          end
          if (cycle - push_cycle[0] == 1)
            bypass_latency_seen++;
          void'(expected.pop_front());
          void'(push_cycle.pop_front());
        end
        popped++;
        outstanding--;
      end
      if (push_valid) begin
        expected.push_back(push_data);
        push_cycle.push_back(cycle);
        pushed++;
        outstanding++;
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
      end
    end
  end

  // inputs change at the falling edge
  always @(negedge clk) begin
    logic will_pop;
    out_ready = ($urandom_range(99) < ready_percent);
    will_pop = out_valid & out_ready;
    push_valid = rst_n && (outstanding - int'(will_pop) < CREDITS) && ($urandom_range(99) < push_percent);
    push_data = 30'($urandom);
    #0.05;
    if (pop != will_pop) begin
      $error("pop output %b on a cycle with transfer %b", pop, will_pop);
      errors++;
    end
  end

  initial begin
    #2000000;
    $error("watchdog");
    $fatal(1, "BENCH FAIL");
  end

  task automatic phase(input int pushes_percent, input int readies_percent, input int cycles);
    push_percent = pushes_percent;
    ready_percent = readies_percent;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    #10.2;
    rst_n = 1'b1;

    // empty FIFO: every word takes the bypass, one cycle from push to out_valid
    phase(100, 100, 200);
    if (bypass_latency_seen < 150) begin
      $error("bypass seen only %0d times", bypass_latency_seen);
      errors++;
    end

    // cpl_ready low: the FIFO fills to the credit count and holds
    phase(100, 0, 100);
    if (outstanding != CREDITS) begin
      $error("outstanding %0d with cpl_ready low, expected %0d", outstanding, CREDITS);
      errors++;
    end
    if (!out_valid) begin
      $error("out_valid low while words are held");
      errors++;
    end

    // random pressure both ways
    phase(100, 10, 2000);
    phase(60, 50, 4000);
    phase(90, 95, 2000);
    phase(30, 100, 500);

    // drain
    phase(0, 100, 100);
    if (outstanding != 0 || expected.size() != 0 || out_valid) begin
      $error("not drained: %0d outstanding", outstanding);
      errors++;
    end

    // reset with words inside, then traffic right after
    phase(100, 0, 40);
    #0.25;
    rst_n = 1'b0;
    expected.delete();
    push_cycle.delete();
    outstanding = 0;
    repeat (3) @(posedge clk);
    if (out_valid) begin
      $error("out_valid high in reset");
      errors++;
    end
    #0.2;
    rst_n = 1'b1;
    phase(70, 70, 1000);
    phase(0, 100, 100);
    if (outstanding != 0) begin
      $error("not drained after reset: %0d outstanding", outstanding);
      errors++;
    end

    $display("fifo: %0d pushed, %0d popped, at most %0d held, %0d errors", pushed, popped, max_outstanding, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL");
    $finish;
  end

endmodule
