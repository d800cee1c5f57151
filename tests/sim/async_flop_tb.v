// Clear and set of the asynchronous flop models

`timescale 1ns/1ps

module async_flop_tb;

  localparam integer VTS = 3;

  reg clock = 1'b0;
  reg data = 1'b1;
  reg reset_n = 1'b0;
  reg set_n = 1'b1;
  wire [VTS - 1:0] q_n;
  integer failures = 0;
  integer checks = 0;
  integer vt;

  DFFASRHQNx1_ASAP7_75t_R flop_r (.QN(q_n[0]), .D(data), .RESETN(reset_n), .SETN(set_n), .CLK(clock));
  DFFASRHQNx1_ASAP7_75t_L flop_l (.QN(q_n[1]), .D(data), .RESETN(reset_n), .SETN(set_n), .CLK(clock));
  DFFASRHQNx1_ASAP7_75t_SL flop_sl (.QN(q_n[2]), .D(data), .RESETN(reset_n), .SETN(set_n), .CLK(clock));

  function [31:0] vt_name(input integer number);
    case (number)
      0: vt_name = "R";
      1: vt_name = "L";
      default: vt_name = "SL";
    endcase
  endfunction

  // Compare every copy's Q with the expected value
  task expect_q;
    input want;
    input [8 * 40 - 1:0] step;
    begin
      for (vt = 0; vt < VTS; vt = vt + 1) begin
        checks = checks + 1;
        if (q_n[vt] !== !want) begin
          failures = failures + 1;
          $display("async flop: DFFASRHQNx1_ASAP7_75t_%0s %0s: Q expected %b, QN is %b", vt_name(vt), step, want,
                   q_n[vt]);
        end
      end
    end
  endtask

  task clock_edge;
    begin
      #2 clock = 1'b1;
      #2 clock = 1'b0;
    end
  endtask

  initial begin
    // Clear from time zero, before any clock edge
    #1 expect_q(1'b0, "cleared at time zero");

    // Hold the clear over an edge with D high
    clock_edge;
    expect_q(1'b0, "clear held over an edge");

    // Release, then take D on the clock
    reset_n = 1'b1;
    #1 expect_q(1'b0, "released, before an edge");
    clock_edge;
    expect_q(1'b1, "D high taken");
    data = 1'b0;
    clock_edge;
    expect_q(1'b0, "D low taken");
    data = 1'b1;
    clock_edge;
    expect_q(1'b1, "D high taken again");

    // Clear between edges, with the clock low and with it high
    #1 reset_n = 1'b0;
    #0.5 expect_q(1'b0, "cleared, clock low");
    #1 reset_n = 1'b1;
    clock_edge;
    expect_q(1'b1, "D high after the clear");
    #2 clock = 1'b1;
    #0.5 reset_n = 1'b0;
    #0.5 expect_q(1'b0, "cleared, clock high");
    #1 clock = 1'b0;
    reset_n = 1'b1;

    // Set between edges, then hold it over an edge with D low
    data = 1'b0;
    #1 set_n = 1'b0;
    #0.5 expect_q(1'b1, "set, clock low");
    clock_edge;
    expect_q(1'b1, "set held over an edge");
    set_n = 1'b1;
    clock_edge;
    expect_q(1'b0, "D low after the set");

    $display("FIGURE async_flop_checks %0d", checks);
    if (failures > 0)
      $display("ASYNC FLOP FAIL %0d of %0d checks", failures, checks);
    else
      $display("ASYNC FLOP PASS %0d checks of clear, set and clock on the R, L and SL copies", checks);
    $finish;
  end

endmodule
