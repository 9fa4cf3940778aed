`timescale 1ns/1ps

module activity_window;

  string   run;
  longint  expected_from_ps;
  bit      stop_at_end;
  bit      opened = 1'b0;
  bit      closed = 1'b0;
  longint  from_ps;

  initial begin
    if (!$value$plusargs("window=%s", run)) run = "";
    if (!$value$plusargs("window_from_ps=%d", expected_from_ps)) expected_from_ps = -1;
    stop_at_end = $test$plusargs("window_stop");
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic open_window();
    if (opened) begin
      $error("window: %s opens a second time at %0d ps", run, now_ps());
      return;
    end
    opened = 1'b1;
    from_ps = now_ps();
    $display("WINDOW %s from_ps %0d", run, from_ps);
    if (expected_from_ps >= 0 && from_ps != expected_from_ps)
      $error("window: %s opens at %0d ps, not at %0d ps as in the activity start", run, from_ps, expected_from_ps);
  endtask

  task automatic close_window();
    if (!opened || closed) begin
      $error("window: %s closes at %0d ps without being open", run, now_ps());
      return;
    end
    closed = 1'b1;
    $display("WINDOW %s to_ps %0d", run, now_ps());
    if (stop_at_end) $finish;
  endtask

  // WORKLOAD
  // The statistics window of the run, from the write response of PERF_CTRL
  // set to 1 to that of PERF_CTRL set to 0, seen at the AXI ports.
  logic [11:0] write_address;
  logic [31:0] write_data;

  always @(posedge hag_tb.clk_axi_i) begin
    if (run == "workload") begin
      if (hag_tb.axi_awvalid_i === 1'b1 && hag_tb.axi_awready_o === 1'b1) write_address = hag_tb.axi_awaddr_i;
      if (hag_tb.axi_wvalid_i === 1'b1 && hag_tb.axi_wready_o === 1'b1) write_data = hag_tb.axi_wdata_i;
      if (hag_tb.axi_bvalid_o === 1'b1 && hag_tb.axi_bready_i === 1'b1 && {write_address[11:2], 2'b00} == 12'h180) begin
        if (write_data[0] === 1'b1 && !opened) open_window();
        else if (write_data[0] === 1'b0 && opened) close_window();
      end
    end
  end

  // IDLE
  // The run's own idle phase, while it checks that ro_valid_o stays low.
  always @(posedge hag_tb.ro_idle_check) if (run == "idle") open_window();

  always @(negedge hag_tb.ro_idle_check) if (run == "idle" && opened) close_window();

endmodule
