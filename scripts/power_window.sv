`timescale 1ns / 1ps
// Second top of a power run: ends it at the window's close and reports the bench's state there
module power_window;

  longint start_ps;
  longint end_ps;

  initial begin
    if (!$value$plusargs("power_start_ps=%d", start_ps) || !$value$plusargs("power_end_ps=%d", end_ps)) begin
      $display("POWER WINDOW ERROR +power_start_ps and +power_end_ps must be given");
      $finish;
    end

    // One picosecond past the end, so that the last point of the window is counted
    #((end_ps + 1) * 1ps);
    $display("POWER WINDOW end_ps %0d first_header_ps %0d last_point_ps %0d points %0d expected %0d errors %0d",
             longint'($realtime * 1000.0), longint'(gdec_tb.stream.first_header_time * 1000.0),
             longint'(gdec_tb.stream.last_point_time * 1000.0), gdec_tb.stream.expect_index,
             gdec_tb.stream.expect_count, gdec_tb.total_errors());
    $finish;
  end

endmodule
