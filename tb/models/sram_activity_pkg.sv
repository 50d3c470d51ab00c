package sram_activity_pkg;

  // Rising edges of a macro clock with the macro deselected
  int unsigned idle_edges = 0;
  string       first_idle_macro = "";
  realtime     first_idle_time = 0;

  function automatic void idle_edge(string macro);
    if (idle_edges == 0) begin
      first_idle_macro = macro;
      first_idle_time = $realtime;
    end
    idle_edges++;
  endfunction

endpackage
