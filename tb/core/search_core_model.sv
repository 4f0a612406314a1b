// testbench stand-in for search_core: random latency, results out of order
module search_core
  import skn_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_lookup,

  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [8:0]   lookup_tag,
  input  logic [1:0]   lookup_dict,
  input  logic [127:0] lookup_value,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [8:0]   result_tag,
  output logic [13:0]  result_position,
  output logic         result_found,
  output logic         result_uncorrectable,
  output logic         result_invalid,

  input  logic         load_start,
  input  logic         load_mapping,
  input  logic         load_done,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [13:0]  write_address,
  input  logic [127:0] write_data,

  input  logic [15:0]  scrub_interval,
  input  logic         inject_request,
  input  logic         inject_table,
  input  logic [13:0]  inject_address,
  input  logic [7:0]   inject_bit0,
  input  logic [7:0]   inject_bit1,
  input  logic         inject_two,
  output logic         inject_answer,
  output logic         inject_refused,

  output logic [3:0]   event_replays,
  output logic         event_corrected,
  output logic         event_uncorrectable,
  output logic [31:0]  bank_read_strobe,
  output logic         store_valid,
  output descriptor_t  descriptor
);

  localparam int CAPACITY = 64;

  int unsigned latency_min = 3;
  int unsigned latency_max = 60;
  int unsigned ready_percent = 90;
  int unsigned probe_reads = 7;
  int unsigned hot_percent = 0;
  int unsigned now;

  initial begin
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("lookup_ready=%d", ready_percent));
    void'($value$plusargs("probe_reads=%d", probe_reads));
    void'($value$plusargs("hot_percent=%d", hot_percent));
  end

  logic [136:0] store [16384];
  logic [136:0] table_copy [16384];

  // store writes
  always_ff @(posedge clk) begin
    if (load_start) begin
      store_valid <= 1'b0;
      descriptor  <= '0;
    end
    if (write_valid && write_ready) begin
      store[write_address]      <= {secded_check(write_data), write_data};
      table_copy[write_address] <= {secded_check(write_data), write_data};
      if (write_address == 0)
        descriptor <= descriptor_of(write_data);
    end
    if (load_done)
      store_valid <= 1'b1;
    if (inject_request != inject_answer && !rst) begin
      inject_answer  <= !inject_answer;
      inject_refused <= !store_valid;
    end
    if (inject_request != inject_answer && !rst && store_valid && !inject_table) begin
      store[inject_address][inject_bit0] <= !store[inject_address][inject_bit0];
      if (inject_two)
        store[inject_address][inject_bit1] <= !store[inject_address][inject_bit1];
    end
    if (inject_request != inject_answer && !rst && store_valid && inject_table) begin
      table_copy[inject_address][inject_bit0] <= !table_copy[inject_address][inject_bit0];
      if (inject_two)
        table_copy[inject_address][inject_bit1] <= !table_copy[inject_address][inject_bit1];
    end
    write_ready <= ($urandom_range(99) < 80);
  end

  initial begin
    store_valid    = 1'b0;
    descriptor     = '0;
    inject_answer  = 1'b0;
    inject_refused = 1'b0;
  end

  // lookup as the store would resolve it
  typedef struct {
    logic [8:0]  tag;
    logic [13:0] position;
    logic        found;
    logic        uncorrectable;
    logic        invalid;
    int unsigned due;
  } pending_t;

  function automatic pending_t resolve(input logic [1:0] dictionary, input logic [127:0] value);
    pending_t   result;
    int         height, position, step, index;
    logic [13:0] base, size;
    decoded_t   word;
    base   = descriptor[dictionary].base;
    size   = descriptor[dictionary].size;
    result = '{default: '0};
    if (!store_valid) begin
      result.invalid = 1'b1;
      return result;
    end
    height = 0;
    while ((1 << height) <= int'(size))
      height++;
    position = 0;
    for (int level = 0; level < height; level++) begin
      step  = 1 << (height - 1 - level);
      index = position + step - 1;
      if (index < int'(size)) begin
        word = secded_decode(level < TOP_LEVELS ? table_copy[14'(int'(base) + index)]
                                                : store[14'(int'(base) + index)]);
        if (word.uncorrectable) begin
          result.uncorrectable = 1'b1;
          result.position      = 14'(position);
          return result;
        end
        if (value == word.data) begin
          result.found    = 1'b1;
          result.position = 14'(index);
          return result;
        end
        if (value > word.data)
          position += step;
      end
    end
    result.position = 14'(position);
    return result;
  endfunction

  pending_t waiting[$];
  pending_t current;
  logic     holding;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      waiting.delete();
      holding      <= 1'b0;
      lookup_ready <= 1'b0;
      now          <= 0;
    end else begin
      automatic pending_t item;
      now <= now + 1;

      if (lookup_valid && lookup_ready) begin
        item     = resolve(lookup_dict, lookup_value);
        item.tag = lookup_tag;
        item.due = now + $urandom_range(latency_max, latency_min);
        waiting.push_back(item);
      end

      if (holding && result_ready)
        holding <= 1'b0;

      if (!holding || result_ready) begin
        automatic int ready_count = 0;
        automatic int chosen = -1;
        foreach (waiting[i])
          if (waiting[i].due <= now) begin
            ready_count++;
            if ($urandom_range(ready_count - 1) == 0)
              chosen = i;
          end
        if (chosen >= 0) begin
          current <= waiting[chosen];
          holding <= 1'b1;
          waiting.delete(chosen);
        end
      end

      lookup_ready <= waiting.size() < CAPACITY - 2 && $urandom_range(99) < ready_percent;
    end

  assign result_valid         = holding && !rst;
  assign result_tag           = current.tag;
  assign result_position      = current.position;
  assign result_found         = current.found;
  assign result_uncorrectable = current.uncorrectable;
  assign result_invalid       = current.invalid;

  assign event_replays       = '0;
  assign event_corrected     = 1'b0;
  assign event_uncorrectable = holding && result_ready && current.uncorrectable;

  // bank reads
  // each lookup queues its probe reads, hot_percent of them on bank 0, and a bank serves one
  // read a cycle. the banks come from a generator of their own, so the other draws are unchanged
  int unsigned reads_waiting [32];
  logic [31:0] bank_draw;

  function automatic int unsigned next_draw();
    bank_draw ^= bank_draw << 13;
    bank_draw ^= bank_draw >> 17;
    bank_draw ^= bank_draw << 5;
    return bank_draw;
  endfunction

  always @(posedge clk or posedge rst)
    if (rst) begin
      reads_waiting    <= '{default: 0};
      bank_read_strobe <= '0;
      bank_draw         = 32'h2545f491;
    end else begin
      automatic int unsigned waiting_next [32] = reads_waiting;
      for (int b = 0; b < 32; b++) begin
        bank_read_strobe[b] <= waiting_next[b] != 0;
        if (waiting_next[b] != 0)
          waiting_next[b]--;
      end
      if (lookup_valid && lookup_ready)
        for (int r = 0; r < int'(probe_reads); r++)
          if (next_draw() % 100 < hot_percent)
            waiting_next[0]++;
          else
            waiting_next[next_draw() % 32]++;
      reads_waiting <= waiting_next;
    end

endmodule
