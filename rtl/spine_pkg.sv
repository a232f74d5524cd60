// ============================================================================
// spine_pkg.sv - column descriptor shared by the spine units
// ============================================================================
package spine_pkg;

  // One column of the job, as seen by a sequencer walker
  typedef struct packed {
    logic       valid;
    logic [5:0] part;
    logic       bank;
    logic [1:0] row;
    logic [1:0] pass;
    logic       pass_first;
    logic       pass_last;
    logic       epoch_first;
    logic [2:0] epoch_rows;
    logic       job_last;
  } column_t;

endpackage
