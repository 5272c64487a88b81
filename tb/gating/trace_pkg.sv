// ============================================================================
// trace_pkg.sv : shared trace file of the port monitors
// ============================================================================
package trace_pkg;

  int    file   = 0;
  bit    closed = 1'b0;
  string root   = "";

  // Opens the file named by +trace_file once, for every monitor. Without
  // the plusarg the monitors stay silent.
  function automatic bit open();
    string path;
    if (file == 0 && !closed && $value$plusargs("trace_file=%s", path))
      file = $fopen(path, "w");
    return file != 0;
  endfunction

  // Hierarchical name without its last part
  function automatic string parent(string path);
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return "";
  endfunction

  // Prefix of the signals of a monitor, from the design's top down
  function automatic string scope(string path);
    string owner;
    owner = parent(path);
    if (owner == root)
      return "";
    if (root != "" && owner.len() > root.len() && owner.substr(0, root.len()) == {root, "."})
      return {owner.substr(root.len() + 1, owner.len() - 1), "."};
    return {owner, "."};
  endfunction

  function automatic void declare(string name, string direction, int bits);
    if (open())
      $fwrite(file, "# signal %s %s %0d\n", name, direction, bits);
  endfunction

  function automatic void write(longint cycle, string line);
    if (file != 0)
      $fwrite(file, "%0d%s\n", cycle, line);
  endfunction

  function automatic void close(longint cycle);
    if (file != 0) begin
      $fwrite(file, "end %0d\n", cycle);
      $fclose(file);
      file = 0;
    end
    closed = 1'b1;
  endfunction

endpackage

// ============================================================================
// Design top
// ============================================================================
module trace_root;
  initial trace_pkg::root = trace_pkg::parent($sformatf("%m"));
endmodule
