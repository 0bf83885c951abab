// Shared sizes

package pce_pkg;

  // Set the group count once, since the hardened tile takes no parameter from the top
  localparam int GROUPS = 1024;

endpackage
