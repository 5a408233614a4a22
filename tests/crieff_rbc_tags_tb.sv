// the sign-off bench with request tags that start near the top of their range, so that every tag
// bit is seen high and the counter wraps within the run
module crieff_rbc_tags_tb;

  crieff_rbc_tb bench ();

  initial begin
    #1;
    bench.next_tag = 18'h3e000;
  end

endmodule
