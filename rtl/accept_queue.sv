// Accept queue of the record buffer. An entry stays queued until the trailer of
// its packet has been taken, so the packet being sent counts towards the 16
// entries. The entries are read through two ports that follow the queue in
// order, one for the record fetch, which can run a packet ahead, and one for
// the headers. Each entry also counts the epochs of 1,024 written crossings
// that begin while it waits, so that a wait of any length is seen.
module accept_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        epoch,

  input  logic        push,
  input  logic [11:0] push_accept,
  input  logic [11:0] push_start,
  input  logic [2:0]  push_window,
  output logic        full,
  output logic [4:0]  level,

  output logic        fetch_valid,
  output logic [11:0] fetch_start,
  output logic [2:0]  fetch_window,
  output logic [1:0]  fetch_age,
  input  logic        fetch_taken,

  output logic        header_valid,
  output logic [11:0] header_accept,
  output logic [11:0] header_start,
  output logic [2:0]  header_window,
  output logic [1:0]  header_age,
  input  logic        header_taken,

  input  logic        packet_done
);

  logic [11:0] accept_crossing [16];
  logic [11:0] start_crossing [16];
  logic [2:0]  record_window [16];
  logic [1:0]  age [16];

  logic [4:0] tail;
  logic [4:0] fetch_pointer;
  logic [4:0] header_pointer;
  logic       write_entry;

  assign full = level[4];
  assign write_entry = push && !full;

  // entries
  always_ff @(posedge clk) begin
    if (write_entry) begin
      accept_crossing[tail[3:0]] <= push_accept;
      start_crossing[tail[3:0]] <= push_start;
      record_window[tail[3:0]] <= push_window;
    end
  end

  // Ages saturate at 2, two epoch starts, which is at least 1,025 crossings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        age[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (write_entry && tail[3:0] == 4'(i)) begin
          age[i] <= 2'd0;
        end else if (epoch && !age[i][1]) begin
          age[i] <= age[i] + 2'd1;
        end
      end
    end
  end

  // pointers and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 5'd0;
      fetch_pointer <= 5'd0;
      header_pointer <= 5'd0;
      level <= 5'd0;
    end else begin
      if (write_entry) begin
        tail <= tail + 5'd1;
      end
      if (fetch_taken) begin
        fetch_pointer <= fetch_pointer + 5'd1;
      end
      if (header_taken) begin
        header_pointer <= header_pointer + 5'd1;
      end
      if (write_entry && !packet_done) begin
        level <= level + 5'd1;
      end else if (packet_done && !write_entry) begin
        level <= level - 5'd1;
      end
    end
  end

  // read ports
  assign fetch_valid = fetch_pointer != tail;
  assign fetch_start = start_crossing[fetch_pointer[3:0]];
  assign fetch_window = record_window[fetch_pointer[3:0]];
  assign fetch_age = age[fetch_pointer[3:0]];

  assign header_valid = header_pointer != tail;
  assign header_accept = accept_crossing[header_pointer[3:0]];
  assign header_start = start_crossing[header_pointer[3:0]];
  assign header_window = record_window[header_pointer[3:0]];
  assign header_age = age[header_pointer[3:0]];

endmodule
