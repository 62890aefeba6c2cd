// =============================================================================
// qkv_sram_log_pkg.sv
// Record of every write into the SRAM models
// =============================================================================

package qkv_sram_log_pkg;

  typedef struct {
    longint unsigned t;
    string           inst;
    int unsigned     addr;
    logic [255:0]    data;
  } write_t;

  write_t writes[$];

endpackage
