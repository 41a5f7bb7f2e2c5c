  always begin
    #0.4545 clk = 1'b1;
    #0.4545 clk = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    error_count++;
    $error("cycle %0d: %s", cycle, message);
  endfunction
