`timescale 1ns/1ps

package evt_timing_pkg;

  bit checking = 1'b0;
  int violations = 0;
  int crossings = 0;

  // The first stage of a synchronizer samples an asynchronous input by design, so its violations are
  // counted apart and never fail a run.
  function automatic bit at_crossing(string path);
    string name;
    name = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") name = {name, "."};
      else name = {name, path.substr(i, i)};
    end
    for (int i = 0; i + 11 <= name.len(); i++)
      if (name.substr(i, i + 10) == "sync.stage1") return 1'b1;
    return 1'b0;
  endfunction

  function automatic void violation(string kind, string pin, string reference, real gap, real limit, string path);
    if (at_crossing(path)) begin
      crossings++;
      return;
    end
    violations++;
    if (violations <= 20)
      $display("NOTE timing: %s of %s to %s at %0.3f ns, %0.1f ps against %0.1f ps, %s",
               kind, pin, reference, $realtime, gap * 1000.0, limit * 1000.0, path);
  endfunction

endpackage
