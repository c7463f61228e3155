// Sizing shared by the top level and the correlator partition.
package acq_pkg;

  parameter int LANES = 9;  // code-phase lanes per partition, nearest 17,000 cells

endpackage
