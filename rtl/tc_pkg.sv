package tc_pkg;

  // sizing
  localparam int RETURN_QUEUE_DEPTH = 4;
  localparam int READ_QUEUE_DEPTH = 6;
  localparam int FILL_QUEUE_DEPTH = 2;
  localparam int MAX_OUTSTANDING = 16;
  localparam int MISS_QUEUE_DEPTH = 4;
  localparam int TABLE_ENTRIES = 48;
  localparam int FIFO_DEPTH = 64;
  localparam int FILL_BUFFER_DEPTH = 4;

endpackage
