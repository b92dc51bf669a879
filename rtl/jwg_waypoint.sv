module jwg_waypoint (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        active,
  input  logic [7:0]  start_index,
  input  logic        sample_valid,
  output logic [8:0]  delay,
  output logic [15:0] gain,
  input  logic        access_go,
  input  logic        access_write,
  input  logic [7:0]  access_index,
  input  logic        access_high,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strb,
  output logic        sequencer_reads,
  output logic        mem_read,
  output logic        mem_write,
  output logic [7:0]  mem_address,
  output logic [63:0] mem_write_data,
  output logic [63:0] mem_bit_mask,
  input  logic [63:0] mem_read_data
);

  // item kinds in the read pipeline
  // a start item carries the cached start entry and needs no table read
  localparam logic [1:0] ITEM_NONE = 2'd0;
  localparam logic [1:0] ITEM_READ = 2'd1;
  localparam logic [1:0] ITEM_START = 2'd2;
  localparam logic [1:0] ITEM_CACHE = 2'd3;
  localparam int DEPTH = 4;

  typedef struct packed {
    logic [31:0] dwell;
    logic        loop;
    logic        last;
    logic [8:0]  delay;
    logic [15:0] gain;
  } entry_t;

  typedef struct packed {
    logic [31:0] dwell;
    logic        hold;
    logic [8:0]  delay;
    logic [15:0] gain;
  } queued_t;

  entry_t                 captured;
  entry_t                 cache;
  queued_t                queue [DEPTH];
  queued_t                head;
  logic [8:0]             current_delay;
  logic [15:0]            current_gain;
  logic                   current_hold;
  logic [1:0]             write_slot;
  logic [1:0]             read_slot;
  logic [2:0]             count;
  logic [1:0]             item_a;
  logic [1:0]             item_b;
  logic [1:0]             chain_kind;
  logic [7:0]             chain_index;
  logic                   restart_pending;
  logic                   restart_go;
  logic                   producing;
  logic [1:0]             after_start_kind;
  logic [7:0]             after_start_index;
  logic                   check;
  logic                   redirect_loop;
  logic                   redirect_last;
  logic [1:0]             candidate_kind;
  logic [7:0]             candidate_index;
  logic [1:0]             item_b_next;
  logic [2:0]             in_flight;
  logic                   room;
  logic                   launch;
  logic                   launch_read;
  logic                   cache_read;
  logic                   push;
  queued_t                push_entry;
  logic                   consumer_active;
  logic                   busy;
  logic                   load_first;
  logic                   advance;
  logic                   pop;
  logic [31:0]            remaining;
  logic [31:0]            strobe_mask;

  // reserved bits [31:27] are stored but have no effect
  assign captured = {mem_read_data[63:32], mem_read_data[26:0]};

  // restart waits until the previous run has left the consumer
  assign busy = consumer_active | sample_valid;
  assign restart_go = restart_pending & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      producing <= 1'b0;
    end else begin
      if (restart) begin
        restart_pending <= 1'b1;
      end else if (restart_go) begin
        restart_pending <= 1'b0;
      end
      if (restart_go) begin
        producing <= 1'b1;
      end else if (!active && !busy) begin
        producing <= 1'b0;
      end
    end
  end

  // successor of the start entry, known from the cache
  assign after_start_kind = cache.loop ? ITEM_START : (cache.last ? ITEM_NONE : ITEM_READ);
  assign after_start_index = start_index + 8'd1;

  // the read launched one cycle after entry X assumes that X is neither loop nor last.
  // X is checked when it reaches the capture register, and the chain is redirected there.
  assign check = (item_b == ITEM_READ);
  assign redirect_loop = check & captured.loop;
  assign redirect_last = check & ~captured.loop & captured.last;

  always_comb begin
    item_b_next = item_a;
    candidate_kind = chain_kind;
    candidate_index = chain_index;
    if (item_b == ITEM_CACHE) begin
      candidate_kind = ITEM_NONE;
    end else if (redirect_loop) begin
      if (item_a == ITEM_READ) begin
        item_b_next = ITEM_START;
        candidate_kind = after_start_kind;
        candidate_index = after_start_index;
      end else begin
        candidate_kind = ITEM_START;
      end
    end else if (redirect_last) begin
      if (item_a == ITEM_READ) begin
        item_b_next = ITEM_NONE;
      end
      candidate_kind = ITEM_NONE;
    end
  end

  // credit for the queue, counting both items in flight
  assign in_flight = {2'b0, item_a != ITEM_NONE} + {2'b0, item_b != ITEM_NONE};
  assign room = (count + in_flight) < 3'(DEPTH);
  assign cache_read = restart_go;
  assign launch = producing & ~restart_go & room & (candidate_kind != ITEM_NONE);
  assign launch_read = launch & (candidate_kind == ITEM_READ);
  assign sequencer_reads = launch_read | cache_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_a <= ITEM_NONE;
      item_b <= ITEM_NONE;
      chain_kind <= ITEM_NONE;
      chain_index <= '0;
    end else if (restart_go) begin
      item_a <= ITEM_CACHE;
      item_b <= ITEM_NONE;
      chain_kind <= ITEM_NONE;
    end else begin
      item_a <= launch ? candidate_kind : ITEM_NONE;
      item_b <= item_b_next;
      if (item_b == ITEM_CACHE) begin
        chain_kind <= ITEM_START;
      end else if (!launch) begin
        chain_kind <= candidate_kind;
        chain_index <= candidate_index;
      end else if (candidate_kind == ITEM_START) begin
        chain_kind <= after_start_kind;
        chain_index <= after_start_index;
      end else begin
        chain_kind <= ITEM_READ;
        chain_index <= candidate_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache <= '0;
    end else if (item_b == ITEM_CACHE) begin
      cache <= captured;
    end
  end

  // table port, the sequencer has priority and an access takes an idle cycle
  assign strobe_mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};
  assign mem_read = sequencer_reads | (access_go & ~access_write);
  assign mem_write = access_go & access_write;
  assign mem_address = cache_read ? start_index : (launch_read ? candidate_index : access_index);
  assign mem_write_data = {access_wdata, access_wdata};
  assign mem_bit_mask = access_high ? {strobe_mask, 32'h0} : {32'h0, strobe_mask};

  // prefetch queue
  assign push = (item_b == ITEM_READ) | (item_b == ITEM_START);
  // loop takes precedence over last, so only an entry with last alone is held
  assign push_entry = (item_b == ITEM_START) ? {cache.dwell, cache.last & ~cache.loop, cache.delay, cache.gain} : {captured.dwell, captured.last & ~captured.loop, captured.delay, captured.gain};
  assign head = queue[read_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        queue[slot] <= '0;
      end
    end else if (push && !restart_go) begin
      queue[write_slot] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else if (restart_go) begin
      write_slot <= '0;
      read_slot <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      count <= count + {2'b0, push} - {2'b0, pop};
    end
  end

  // entry in force, one stage ahead of the delay-line read address
  assign load_first = sample_valid & ~consumer_active;
  assign advance = sample_valid & consumer_active & ~current_hold & (remaining[31:1] == '0);
  assign pop = load_first | advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumer_active <= 1'b0;
      current_delay <= '0;
      current_gain <= '0;
      current_hold <= 1'b0;
      remaining <= '0;
    end else begin
      consumer_active <= sample_valid;
      if (pop) begin
        current_delay <= head.delay;
        current_gain <= head.gain;
        current_hold <= head.hold;
        remaining <= head.dwell;
      end else if (sample_valid) begin
        remaining <= remaining - 32'd1;
      end
    end
  end

  assign delay = current_delay;
  assign gain = current_gain;

  // The flag starts set in simulation and is cleared by the first core reset, so the checks
  // ignore the random state before it. Only the assertions read it.
  logic before_reset;

  initial before_reset = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      before_reset <= 1'b0;
    end else begin
      before_reset <= before_reset;
    end
  end

  queue_underflow: assert property (@(posedge clk) disable iff (!rst_n || before_reset) !pop || (count != '0));
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || before_reset) !push || pop || (count != 3'(DEPTH)));

endmodule
