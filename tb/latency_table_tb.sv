`timescale 1ns / 1ps

module latency_table_tb;

  merlin_prach_tb bench ();

  // One table a played case. The bench waits 300 cycles after its last
  // comparison, so the table is printed 16 cycles after the last report beat,
  // while the case's names and arrays still stand.
  int served = 0;
  bit printed = 1'b0;

  always @(posedge bench.core_clk) begin
    if (bench.case_served != served) begin
      served = bench.case_served;
      printed = 1'b0;
    end
    if (!printed && bench.case_play && bench.case_served != bench.case_requested &&
        bench.sink_count >= bench.sink_expected) begin
      printed = 1'b1;
      repeat (16) @(posedge bench.core_clk);
      $display("LATENCY case %s occasions %0d reports %0d received %0d cycles %0d skip %0d", bench.case_name,
               bench.case_occasions, bench.case_reports, bench.sink_count, bench.case_flags[0],
               bench.skip_report_cycles);
      for (int i = 0; i < bench.case_occasions; i++)
        $display("LATENCY accept %0d %0d %0d", i, bench.accept_mem[i], bench.accept_seen[i]);
      for (int i = 0; i < bench.case_reports; i++)
        if (i == 0 || bench.report_mem[i-1][64])
          $display("LATENCY report %0d %0d %0d", i, bench.report_cycle_mem[i],
                   i < bench.sink_count ? bench.received_cycle[i] : -1);
    end
  end

endmodule
