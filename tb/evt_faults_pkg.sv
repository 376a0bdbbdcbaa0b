package evt_faults_pkg;

  // STUCK-AT CELL
  // One bit of one row of one macro reads as a constant. The macro is named by its instance path
  // inside the tile (u_spm.u_bank1.u_macro), and a row of -1 plants nothing.
  string stuck_macro = "";
  int    stuck_row = -1;
  int    stuck_bit = 0;
  bit    stuck_value = 1'b0;

  // A flattened netlist names the instance with '/' between levels, or as one escaped name, so
  // the path is reduced to plain dots before the compare. The writer of a flat netlist may also
  // prefix that name (u_u_spm.u_bank1.u_macro in the sign-off gate simulation), so the path may
  // follow an underscore as well as a dot.
  function automatic bit stuck_in(string path);
    string name;
    int start;
    name = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") name = {name, "."};
      else if (path[i] != "\\" && path[i] != " ") name = {name, path.substr(i, i)};
    end
    start = name.len() - stuck_macro.len();
    if (stuck_macro == "" || start < 1) return 1'b0;
    if (name[start - 1] != "." && name[start - 1] != "_") return 1'b0;
    return name.substr(start, name.len() - 1) == stuck_macro;
  endfunction

endpackage
