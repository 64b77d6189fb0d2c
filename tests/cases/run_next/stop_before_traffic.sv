`timescale 1ns/1ps

module stop_before_traffic;

  initial begin
    wait (sou_tb.outputs_checked === 1'b1);
    $finish;
  end

endmodule
