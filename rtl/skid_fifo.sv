// Sixteen-word queue of delineated words in front of the encapsulator, with the head in its own register.
module skid_fifo
  import delineated_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             write_valid,
  input  delineated_word_t write_word,

  input  logic             read,             // the head is taken
  output logic             head_valid,
  output delineated_word_t head,
  output logic [3:0]       head_piece_port,  // port of each piece of the head

  output logic             west_rx_ready
);

  // The head register, a staging register and 14 entries make the 16 words. A
  // word that meets an empty queue goes straight into the head register, so it
  // is encapsulated in the next cycle. Other words pass the staging register,
  // which keeps the late start resolution from driving every entry.
  localparam int DEPTH = 14;

  typedef struct packed {
    delineated_word_t word;
    logic [3:0]       piece_port;
  } queued_word_t;

  queued_word_t     entry [DEPTH];
  queued_word_t     staged;
  queued_word_t     incoming;
  queued_word_t     joined;
  queued_word_t     head_entry;
  logic             staged_valid;
  logic             written_port;      // port of the word written before
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       held;              // words in the entries
  logic             head_free;
  logic             from_entries;
  logic             from_staged;
  logic             from_write;
  logic             head_load;
  logic             joining;
  logic             entry_write;
  logic             entry_kept;
  logic             stage_write;
  logic [3:0]       held_next;
  logic [3:0]       held_unjoined;
  logic [4:0]       count_next;
  logic             head_clk;
  logic             staged_clk;
  logic [DEPTH-1:0] entry_clk;

  // Piece 0 goes on with the packet of the word written before. That word can
  // belong to the other port when a new burst cuts a link command.
  assign incoming.word       = write_word;
  assign incoming.piece_port = {{3{write_word.port}}, written_port};

  // JOINING
  // The encapsulator takes one word a cycle, so a burst that ends in up to 8
  // bytes followed by a one-word burst of up to 8 bytes would give two half
  // words in a row while the queue holds more, and the east edge would lose a
  // word. Such a pair, the first word staged and the second arriving, is joined
  // into one word, the second burst's bytes from byte 8 on, with its piece
  // behind the first word's pieces. The joined word takes the staged word's
  // place, in the staging register or in the head register. When it stays
  // staged, the entry write of that cycle still happens but is not counted.
  //
  // The word after a last word always opens a burst, so its one piece is a
  // first start in lane 0, and 8 bytes hold no second start. A data chunk
  // header there would need the chunk fields of the first word, so it is not
  // joined.
  logic       staged_closed;
  logic [5:0] staged_stop;
  logic [2:0] staged_end_lane;
  logic       staged_joinable;
  logic       write_joinable;
  logic [1:0] join_slot;

  always_comb begin
    logic [5:0] start;
    staged_closed = 1'b1;
    staged_stop   = 6'd0;
    for (int s = 0; s < 3; s++) begin
      if (staged.word.pieces[s].valid) begin
        start         = {1'b0, staged.word.pieces[s].lane, 2'd0} + ((staged.word.pieces[s].header == HEADER_NONE) ? {4'd0, staged.word.phase} : 6'd4);
        staged_stop   = start + {1'b0, staged.word.pieces[s].last} - {1'b0, staged.word.pieces[s].first};
        staged_closed = staged.word.pieces[s].closes & (staged.word.pieces[s].last <= staged.word.count + 5'd3);
      end
    end
  end

  assign staged_end_lane = 3'((staged_stop + 6'd3) >> 2);
  assign staged_joinable = staged_valid & staged.word.last_word & (staged.word.count <= 5'd8) & ~staged.word.pieces[3].valid & staged_closed;
  assign write_joinable  = write_valid & write_word.last_word & (write_word.count <= 5'd8) & (write_word.fill_before == 9'd0) & (write_word.pieces[2].header != HEADER_CHUNK);
  assign joining         = staged_joinable & write_joinable;
  assign join_slot       = staged.word.pieces[2].valid ? 2'd3 : 2'd2;

  always_comb begin
    joined                              = staged;
    joined.word.data[127:64]            = write_word.data[63:0];
    joined.word.count                   = write_word.count + 5'd8;
    joined.word.pieces[join_slot]       = write_word.pieces[2];
    joined.word.pieces[join_slot].first = write_word.pieces[2].first + 5'd8;
    joined.word.pieces[join_slot].last  = write_word.pieces[2].last + 5'd8;
    joined.word.pieces[join_slot].lane  = staged_end_lane;
    joined.piece_port[join_slot]        = write_word.port;
  end

  // QUEUE
  // Oldest first: entries, then the staged word, then the new one
  assign head_free    = ~head_valid | read;
  assign from_entries = head_free & (held != 4'd0);
  assign from_staged  = head_free & (held == 4'd0) & staged_valid;
  assign from_write   = head_free & (held == 4'd0) & ~staged_valid & write_valid;
  assign head_load    = from_entries | from_staged | from_write;
  assign entry_write  = staged_valid & ~from_staged;
  assign entry_kept   = entry_write & ~joining;
  assign stage_write  = write_valid & ~from_write & ~(from_staged & joining);

  always_comb begin
    held_unjoined = held;
    if (entry_write & ~from_entries) begin
      held_unjoined = held + 4'd1;
    end else if (~entry_write & from_entries) begin
      held_unjoined = held - 4'd1;
    end
  end

  assign held_next = held_unjoined - {3'd0, entry_write & joining};

  // The ready flag counts a joined pair as two words for one cycle, which keeps
  // the late join off its path.
  assign count_next = {1'b0, held_unjoined} + {4'd0, write_valid & ~from_write} + {4'd0, head_load | (head_valid & ~read)};

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      held          <= 4'd0;
      staged_valid  <= 1'b0;
      head_valid    <= 1'b0;
      west_rx_ready <= 1'b0;
      written_port  <= 1'b0;
    end else begin
      held          <= held_next;
      staged_valid  <= stage_write;
      head_valid    <= head_load | (head_valid & ~read);
      west_rx_ready <= count_next <= 5'd8;
      if (write_valid) begin
        written_port <= write_word.port;
      end
      if (entry_kept) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (from_entries) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
    end
  end

  // STAGING REGISTER
  clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (write_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (joining) begin
      staged <= joined;
    end else begin
      staged <= incoming;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : entries
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write & (write_pointer == 4'(i))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    queued_word_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= staged;
    end

    assign entry[i] = stored;
  end

  // HEAD
  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (held != 4'd0) begin
      head_entry <= entry[read_pointer];
    end else if (staged_valid & joining) begin
      head_entry <= joined;
    end else if (staged_valid) begin
      head_entry <= staged;
    end else begin
      head_entry <= incoming;
    end
  end

  assign head            = head_entry.word;
  assign head_piece_port = head_entry.piece_port;

endmodule
