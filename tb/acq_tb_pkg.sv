// Shared bookkeeping of the acq_core testbench
`timescale 1ns/1ps

package acq_tb_pkg;

  // Status counters as read over APB
  typedef struct {
    longint set_count;
    longint set_first;
    longint set_last;
    longint run_cycles;
    longint lane_busy;
    longint stall_cycles;
    longint stall_peak;
    longint stall_longest;
    longint lost_cic;
    longint lost_ring;
  } counters_t;

  string first_error = "";
  int error_count = 0;
  int check_count = 0;

  // Print the first errors in full and count the rest, so that one broken sample does not flood the log.
  localparam int ERROR_PRINT_LIMIT = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void figure_int(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void figure_real(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

endpackage
