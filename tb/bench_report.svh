  // verdict
  int  error_count = 0;
  real watchdog_ns = 300000.0;

  function automatic void note(string message);
    if (!finished)
      $display("%s", message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d errors", error_count);
    finished = 1;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 20)
      finish_run();
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // watchdog
  initial begin
    while (!finished) begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end
