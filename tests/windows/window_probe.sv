// Clock edges of the training beats at the top's input and of the partitions' column writes.
`timescale 1ns / 1ps

module window_probe;

  longint  cycle = 0;
  bit      in_pair = 0;          // beats of a training pair seen since its X symbol's beat 0
  int      pair = 0;
  longint  beat_first;
  longint  beat_last;
  realtime beat_first_ns;
  realtime beat_last_ns;
  longint  write_first = -1;
  longint  write_last = -1;
  realtime write_first_ns;
  realtime write_last_ns;

  wire column_write = feq_tb.dut.u_part0.u_avg.col_wr | feq_tb.dut.u_part1.u_avg.col_wr
                    | feq_tb.dut.u_part2.u_avg.col_wr | feq_tb.dut.u_part3.u_avg.col_wr;

  task automatic report_pair();
    $display("WINDOW pair %0d beats %0d %0d %0.3f %0.3f writes %0d %0d %0.3f %0.3f", pair,
             beat_first, beat_last, beat_first_ns, beat_last_ns,
             write_first, write_last, write_first_ns, write_last_ns);
  endtask

  // The bench drives its inputs a quarter of a nanosecond after each edge, so
  // an edge sees the beat that the block samples there.
  always @(posedge feq_tb.clk) begin
    cycle++;

    // TRAINING BEATS
    if (feq_tb.in_valid && feq_tb.in_sym) begin
      if (feq_tb.in_train && !in_pair) begin
        if (pair > 0)
          report_pair();
        pair++;
        in_pair = 1;
        beat_first = cycle;
        beat_first_ns = $realtime;
        write_first = -1;
        write_last = -1;
      end else if (!feq_tb.in_train) begin
        in_pair = 0;
      end
    end
    if (in_pair && feq_tb.in_valid && feq_tb.in_train) begin
      beat_last = cycle;
      beat_last_ns = $realtime;
    end

    // COLUMN WRITES
    if (pair > 0 && column_write === 1'b1) begin
      if (write_first < 0) begin
        write_first = cycle;
        write_first_ns = $realtime;
      end
      write_last = cycle;
      write_last_ns = $realtime;
    end
  end

  final begin
    if (pair > 0)
      report_pair();
    $display("WINDOW end %0d %0.3f", cycle, $realtime);
  end

endmodule

bind feq_tb window_probe u_window_probe ();
