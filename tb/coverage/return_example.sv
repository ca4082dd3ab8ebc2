// One clip function in two forms, called from a clocked process 100 times with 4 values above 200
module return_example;
  logic clk = 0;
  logic [7:0] value = 0;
  logic [7:0] by_return, by_result;
  int mismatches = 0;

  function automatic logic [7:0] clip_return(input logic [7:0] v);
    if (v > 8'd200)
      return 8'd200;
    return v;
  endfunction

  function automatic logic [7:0] clip_result(input logic [7:0] v);
    logic [7:0] result;
    if (v > 8'd200)
      result = 8'd200;  // count 4
    else
      result = v;  // count 96
    return result;
  endfunction

  always_ff @(posedge clk) begin
    by_return <= clip_return(value);
    by_result <= clip_result(value);
  end

  initial begin
    for (int i = 0; i < 100; i++) begin
      value = i % 25 == 0 ? 8'd250 : 8'(i);
      #1 clk = 1;
      #1 clk = 0;
      if (by_return != by_result)
        mismatches++;
    end
    $display("return_example: %0d calls, %0d mismatches", 100, mismatches);
    if (mismatches != 0)
      $fatal(1, "the two forms differ");
    $finish;
  end
endmodule
