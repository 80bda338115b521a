// ---------------------------------------------------------------
// hru_pkg.sv    Shared settings and status types
// ---------------------------------------------------------------

package hru_pkg;

  // core settings, shadow copy of the register file
  typedef struct packed {
    logic        recover;
    logic [10:0] width;
    logic [9:0]  weight_r;
    logic [9:0]  weight_g;
    logic [9:0]  weight_b;
    logic [11:0] thr_r;
    logic [11:0] thr_g;
    logic [11:0] thr_b;
    logic [11:0] thr_w;
    logic [11:0] knee_start;
    logic [3:0]  knee_shift;
  } cfg_t;

  // marker errors, one bit each
  typedef struct packed {
    logic sof_missing;
    logic eof_early;
    logic eol_missing;
    logic eol_early;
    logic sof_inside;
  } err_t;

endpackage
