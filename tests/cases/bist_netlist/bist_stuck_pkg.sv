`timescale 1ns/1ps

package bist_stuck_pkg;

  // set by the stuck-bit model where it stands in for a macro
  string stuck_path = "";
  int    stuck_bit = -1;

endpackage
