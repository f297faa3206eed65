// ============================================================================
// fws_unit_pkg.sv   Check counters for the unit testbenches
// ============================================================================

`timescale 1ns/1ps

package fws_unit_pkg;

  int passed = 0;
  int failed = 0;

  // Only the first few failures of each bench are printed in full, so that a
  // broken unit does not bury the summary under a million lines.
  localparam int PRINT_LIMIT = 40;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= PRINT_LIMIT) begin
        $display("FAIL %0t  %s", $time, what);
      end
    end
  endfunction

  // End of a bench, with a failing exit code after any failed check
  function automatic void summary(string bench);
    $display("%s", bench);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "%s: %0d checks failed", bench, failed);
    end
    $finish;
  endfunction

endpackage
