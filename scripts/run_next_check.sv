`timescale 1ns/1ps

module run_next_slice #(
  parameter string NAME = "",
  parameter int SLOTS = 8
) (
  input logic                        clk,
  input logic                        valid,
  input logic [SLOTS-1:0][SLOTS-1:0] run_set,
  input logic [SLOTS-1:0][SLOTS-1:0] run_next,
  input logic [SLOTS-1:0][SLOTS-1:0] run_set_next,
  input logic [SLOTS-1:0]            packet_complete,
  input logic [SLOTS-1:0]            link_own,
  input logic                        link_done,
  input logic                        own_done,
  input logic [SLOTS-1:0]            alloc,
  input logic [SLOTS-1:0]            complete,
  input logic [SLOTS-1:0]            extend,
  input logic                        advance,
  input logic [SLOTS-1:0]            freed,
  input logic [SLOTS-1:0]            own_run_next,
  input logic [SLOTS-1:0]            done_run_next,
  input logic [SLOTS-1:0]            at_base_next
);

  localparam int SHOWN = 5;

  int decisions = 0;
  int base_reads = 0;
  int extension_reads = 0;
  int moves = 0;
  int own_bit_base_reads = 0;
  int own_bit_extension_reads = 0;
  int own_bit_moves = 0;
  int violations = 0;

  function automatic void violation(string message);
    violations++;
    if (violations <= SHOWN)
      $error("RUN NEXT VIOLATION %s at %0.3f ns: %s", NAME, $realtime, message);
  endfunction

  function automatic bit own_bits(int j);
    return (run_next[j] & run_set[j]) != '0;
  endfunction

  // the decision's inputs settle after the rising edge, so they are taken at the falling one
  always @(negedge clk) begin
    if (valid === 1'b1) begin
      logic [SLOTS-1:0] done_read;
      logic [SLOTS-1:0] link_read;
      logic [SLOTS-1:0] linked_next;
      logic [SLOTS-1:0] read_next;

      decisions++;

      if ($isunknown({packet_complete, link_own, link_done, own_done, alloc, complete, extend, advance, freed,
                      run_set, run_next, run_set_next, own_run_next, done_run_next, at_base_next})) begin
        violation("unknown bits in the decision's run fields or their controls");
      end else begin
        // pointers that the decision reads
        link_read = link_done ? link_own : '0;
        done_read = packet_complete | (own_done ? link_read : '0);
        linked_next = link_done ? '0 : link_own;
        read_next = '0;
        for (int j = 0; j < SLOTS; j++) begin
          if (link_read[j])
            linked_next = linked_next | run_next[j];
          if (done_read[j])
            read_next = read_next | run_next[j];
        end
        if (own_done)
          read_next = read_next | linked_next;

        // no read outside those counted
        if (own_run_next != linked_next)
          violation($sformatf("own_run_next 0x%02h, the linked runs' pointers give 0x%02h", own_run_next, linked_next));
        if (done_run_next != read_next)
          violation($sformatf("done_run_next 0x%02h, the completed runs' pointers give 0x%02h", done_run_next, read_next));
        if (advance && at_base_next != (done_run_next & ~freed))
          violation($sformatf("at_base_next 0x%02h on an advance, done_run_next 0x%02h less freed 0x%02h",
                              at_base_next, done_run_next, freed));

        for (int j = 0; j < SLOTS; j++) begin
          if ((done_read[j] || link_read[j] || extend[j]) && !run_set[j][j])
            violation($sformatf("run of slot %0d, read by the decision, does not hold slot %0d (0x%02h)",
                                j, j, run_set[j]));

          // reads for the base
          if (done_read[j] && advance) begin
            base_reads++;
            own_bit_base_reads += own_bits(j);
            if ((run_set[j] & ~freed) != '0)
              violation($sformatf("base read of slot %0d's pointer 0x%02h, its run 0x%02h is not inside freed 0x%02h",
                                  j, run_next[j], run_set[j], freed));
          end

          // reads by the extension test
          if (extend[j]) begin
            if ((run_next[j] & packet_complete) != '0) begin
              extension_reads++;
              own_bit_extension_reads += own_bits(j);
            end
            if ((run_set[j] & complete) != '0)
              violation($sformatf("extension read of slot %0d's pointer 0x%02h, its run 0x%02h meets complete 0x%02h",
                                  j, run_next[j], run_set[j], complete));
          end

          // reads without an advance
          if ((done_read[j] || link_read[j]) && !advance) begin
            moves++;
            own_bit_moves += own_bits(j);
            for (int i = 0; i < SLOTS; i++) begin
              if (((done_read[j] && extend[i]) || (link_read[j] && alloc[i])) && (run_set[j] & ~run_set_next[i]) != '0)
                violation($sformatf("slot %0d's pointer moved to slot %0d, whose run 0x%02h misses the read run 0x%02h",
                                    j, i, run_set_next[i], run_set[j]));
            end
          end
        end
      end
    end
  end

endmodule

module run_next_check;

  localparam int SLOTS = 8;

  run_next_slice #(.NAME("u_slice0"), .SLOTS(SLOTS)) u_slice0 (
    .clk             (sou_tb.clk),
    .valid           (sou_tb.dut.u_slice0.u_decide.r9_valid),
    .run_set         (sou_tb.dut.u_slice0.u_decide.run_set),
    .run_next        (sou_tb.dut.u_slice0.u_decide.run_next),
    .run_set_next    (sou_tb.dut.u_slice0.u_decide.run_set_next),
    .packet_complete (sou_tb.dut.u_slice0.u_decide.packet_complete),
    .link_own        (sou_tb.dut.u_slice0.u_decide.link_own),
    .link_done       (sou_tb.dut.u_slice0.u_decide.link_done),
    .own_done        (sou_tb.dut.u_slice0.u_decide.own_done),
    .alloc           (sou_tb.dut.u_slice0.u_decide.alloc),
    .complete        (sou_tb.dut.u_slice0.u_decide.complete),
    .extend          (sou_tb.dut.u_slice0.u_decide.extend),
    .advance         (sou_tb.dut.u_slice0.u_decide.advance),
    .freed           (sou_tb.dut.u_slice0.u_decide.freed),
    .own_run_next    (sou_tb.dut.u_slice0.u_decide.own_run_next),
    .done_run_next   (sou_tb.dut.u_slice0.u_decide.done_run_next),
    .at_base_next    (sou_tb.dut.u_slice0.u_decide.at_base_next)
  );

  run_next_slice #(.NAME("u_slice1"), .SLOTS(SLOTS)) u_slice1 (
    .clk             (sou_tb.clk),
    .valid           (sou_tb.dut.u_slice1.u_decide.r9_valid),
    .run_set         (sou_tb.dut.u_slice1.u_decide.run_set),
    .run_next        (sou_tb.dut.u_slice1.u_decide.run_next),
    .run_set_next    (sou_tb.dut.u_slice1.u_decide.run_set_next),
    .packet_complete (sou_tb.dut.u_slice1.u_decide.packet_complete),
    .link_own        (sou_tb.dut.u_slice1.u_decide.link_own),
    .link_done       (sou_tb.dut.u_slice1.u_decide.link_done),
    .own_done        (sou_tb.dut.u_slice1.u_decide.own_done),
    .alloc           (sou_tb.dut.u_slice1.u_decide.alloc),
    .complete        (sou_tb.dut.u_slice1.u_decide.complete),
    .extend          (sou_tb.dut.u_slice1.u_decide.extend),
    .advance         (sou_tb.dut.u_slice1.u_decide.advance),
    .freed           (sou_tb.dut.u_slice1.u_decide.freed),
    .own_run_next    (sou_tb.dut.u_slice1.u_decide.own_run_next),
    .done_run_next   (sou_tb.dut.u_slice1.u_decide.done_run_next),
    .at_base_next    (sou_tb.dut.u_slice1.u_decide.at_base_next)
  );

  run_next_slice #(.NAME("u_slice2"), .SLOTS(SLOTS)) u_slice2 (
    .clk             (sou_tb.clk),
    .valid           (sou_tb.dut.u_slice2.u_decide.r9_valid),
    .run_set         (sou_tb.dut.u_slice2.u_decide.run_set),
    .run_next        (sou_tb.dut.u_slice2.u_decide.run_next),
    .run_set_next    (sou_tb.dut.u_slice2.u_decide.run_set_next),
    .packet_complete (sou_tb.dut.u_slice2.u_decide.packet_complete),
    .link_own        (sou_tb.dut.u_slice2.u_decide.link_own),
    .link_done       (sou_tb.dut.u_slice2.u_decide.link_done),
    .own_done        (sou_tb.dut.u_slice2.u_decide.own_done),
    .alloc           (sou_tb.dut.u_slice2.u_decide.alloc),
    .complete        (sou_tb.dut.u_slice2.u_decide.complete),
    .extend          (sou_tb.dut.u_slice2.u_decide.extend),
    .advance         (sou_tb.dut.u_slice2.u_decide.advance),
    .freed           (sou_tb.dut.u_slice2.u_decide.freed),
    .own_run_next    (sou_tb.dut.u_slice2.u_decide.own_run_next),
    .done_run_next   (sou_tb.dut.u_slice2.u_decide.done_run_next),
    .at_base_next    (sou_tb.dut.u_slice2.u_decide.at_base_next)
  );

  run_next_slice #(.NAME("u_slice3"), .SLOTS(SLOTS)) u_slice3 (
    .clk             (sou_tb.clk),
    .valid           (sou_tb.dut.u_slice3.u_decide.r9_valid),
    .run_set         (sou_tb.dut.u_slice3.u_decide.run_set),
    .run_next        (sou_tb.dut.u_slice3.u_decide.run_next),
    .run_set_next    (sou_tb.dut.u_slice3.u_decide.run_set_next),
    .packet_complete (sou_tb.dut.u_slice3.u_decide.packet_complete),
    .link_own        (sou_tb.dut.u_slice3.u_decide.link_own),
    .link_done       (sou_tb.dut.u_slice3.u_decide.link_done),
    .own_done        (sou_tb.dut.u_slice3.u_decide.own_done),
    .alloc           (sou_tb.dut.u_slice3.u_decide.alloc),
    .complete        (sou_tb.dut.u_slice3.u_decide.complete),
    .extend          (sou_tb.dut.u_slice3.u_decide.extend),
    .advance         (sou_tb.dut.u_slice3.u_decide.advance),
    .freed           (sou_tb.dut.u_slice3.u_decide.freed),
    .own_run_next    (sou_tb.dut.u_slice3.u_decide.own_run_next),
    .done_run_next   (sou_tb.dut.u_slice3.u_decide.done_run_next),
    .at_base_next    (sou_tb.dut.u_slice3.u_decide.at_base_next)
  );

  // the slot count is the derivative's, or every index above is wrong
  initial begin
    if ($bits(sou_tb.dut.u_slice0.u_decide.freed) != SLOTS)
      $fatal(1, "RUN NEXT FAIL the slice has %0d slots, the checker %0d", $bits(sou_tb.dut.u_slice0.u_decide.freed), SLOTS);
  end

  int failed = 0;
  int unread = 0;

  function automatic void summarize(string name, int decisions, int base_reads, int extension_reads, int moves,
                                    int own_base, int own_extension, int own_moves, int violations);
    $display("RUN NEXT %s decisions %0d base_reads %0d extension_reads %0d moves %0d own_bits %0d/%0d/%0d violations %0d",
             name, decisions, base_reads, extension_reads, moves, own_base, own_extension, own_moves, violations);
    failed += violations;
    if (base_reads == 0 || extension_reads == 0 || moves == 0) begin
      unread++;
      $display("RUN NEXT %s: a kind of read never came, so its check did not run", name);
    end
  endfunction

  final begin
    summarize("u_slice0", u_slice0.decisions, u_slice0.base_reads, u_slice0.extension_reads, u_slice0.moves,
              u_slice0.own_bit_base_reads, u_slice0.own_bit_extension_reads, u_slice0.own_bit_moves, u_slice0.violations);
    summarize("u_slice1", u_slice1.decisions, u_slice1.base_reads, u_slice1.extension_reads, u_slice1.moves,
              u_slice1.own_bit_base_reads, u_slice1.own_bit_extension_reads, u_slice1.own_bit_moves, u_slice1.violations);
    summarize("u_slice2", u_slice2.decisions, u_slice2.base_reads, u_slice2.extension_reads, u_slice2.moves,
              u_slice2.own_bit_base_reads, u_slice2.own_bit_extension_reads, u_slice2.own_bit_moves, u_slice2.violations);
    summarize("u_slice3", u_slice3.decisions, u_slice3.base_reads, u_slice3.extension_reads, u_slice3.moves,
              u_slice3.own_bit_base_reads, u_slice3.own_bit_extension_reads, u_slice3.own_bit_moves, u_slice3.violations);
    if (failed > 0)
      $error("RUN NEXT FAIL %0d violations", failed);
    else if (unread > 0)
      $error("RUN NEXT FAIL %0d slices without every kind of read", unread);
    else
      $display("RUN NEXT PASS");
  end

endmodule
