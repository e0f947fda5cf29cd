// Reads seen by the SRAM models, for latency checks in the testbench
package pgen_tb_trace_pkg;

  typedef struct {
    realtime     stamp;
    int unsigned address;
    string       path;
  } sram_read_t;

  sram_read_t reads[$];

  function automatic void record_read(input realtime stamp, input string path, input int unsigned address);
    sram_read_t entry;
    entry.stamp = stamp;
    entry.address = address;
    entry.path = path;
    reads.push_back(entry);
  endfunction

endpackage
