// Scan bypass of a reset synchronizer, kept as its own cell.
(* keep_hierarchy *)
module reset_bypass (
  input  logic rst_n,          // raw, asynchronous
  input  logic rst_sync_n,     // synchronizer output
  input  logic scan_mode,
  output logic rst_out_n
);

  // Written as gates rather than a choice, so that no term joins rst_n and rst_sync_n
  // without scan_mode. Case analysis on scan_mode then cuts the raw reset, which it
  // can only do while synthesis keeps this module apart from the gates behind it.
  assign rst_out_n = (scan_mode & rst_n) | (!scan_mode & rst_sync_n);

endmodule
