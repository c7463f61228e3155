// Sizing shared by the top level and the correlator partition.
package acq_pkg;

  parameter int LANES = 12;  // code-phase lanes per partition

endpackage
