// Shared types and sizes of the Kariba-BF core.
package kariba_pkg;

  // SIZES
  localparam int CARRIERS = 1536;
  localparam int SYMBOLS_PER_FRAME = 76;
  localparam int SUBBANDS = 96;
  localparam int SUBBAND_CARRIERS = 16;
  localparam int BRANCHES = 4;
  localparam int OUTPUT_FIFO_DEPTH = 16;
  localparam int DROP_LEVEL = 224;

  // Lane schedule interval in core cycles
  function automatic int slot_interval(input int lanes);
    return (lanes == 4) ? 12 : 16;
  endfunction

  // MEMORY BIST BUS
  typedef struct packed {
    logic       enable;    // macro ports switched to BIST
    logic       clock_on;  // BIST clock pins running
    logic       write;
    logic       read;
    logic [8:0] address;   // two-port buffers ignore address[8] = 1
    logic       data;      // background bit
    logic       check;     // compare the capture register this cycle
    logic       expected;  // background bit of the read two cycles earlier
    logic       clear;     // clear the sticky fail flag
  } bist_bus_t;

endpackage
