// A wait whose flag another process clears in the same time step.
module wait_same_step;
  logic clk = 1'b0;
  bit   request;

  always #5 clk = ~clk;

  // Requester: raises the flag on an edge and waits for it to fall.
  initial begin
    @(negedge clk);
    request = 1'b1;
    wait (!request);
    $display("PASS: the wait woke at %0t", $time);
    $finish;
  end

  // Server: clears the flag on the same edge.
  initial forever begin
    @(negedge clk);
    if (request)
      request = 1'b0;
  end

  initial begin
    #100;
    $fatal(1, "the wait missed a clear in its own time step");
  end
endmodule
