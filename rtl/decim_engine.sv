// Decimation filters: pairing, job queues and two filter engines on their history macros.
module decim_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        filt_en,
  input  logic        mode_cfg,
  input  logic        mix_valid,
  input  logic [2:0]  mix_stream,
  input  logic [31:0] mix_data,
  input  logic        mix_first,
  output logic        dec_valid,
  output logic [2:0]  dec_stream,
  output logic [31:0] dec_data,
  output logic        dec_first,
  output logic        filt_run,
  output logic        filt_idle,
  output logic        mode_run,
  output logic        filt_ovf,
  input  logic        dbg_req,
  input  logic        dbg_sel,
  input  logic [7:0]  dbg_row,
  input  logic        dbg_we,
  input  logic [63:0] dbg_wdata,
  output logic        dbg_ack,
  output logic [63:0] dbg_rdata
);

  // A later queue holds one entry for every (stream, stage) that feeds it.
  localparam int INPUT_DEPTH = 16;
  localparam int FORWARD_DEPTH = 16;
  localparam int RETURN_DEPTH = 8;

  // ENABLE AND CLEAR
  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN
  } state_t;

  state_t     state;
  logic [7:0] clear_addr;
  logic       flush;

  always_ff @(posedge clk) begin
    if (rst)
      state <= IDLE;
    else begin
      case (state)
        IDLE: if (filt_en) state <= CLEAR;
        CLEAR: begin
          if (!filt_en)
            state <= IDLE;
          else if (clear_addr == 8'd255)
            state <= RUN;
        end
        default: if (!filt_en) state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      clear_addr <= '0;
    else if (state == CLEAR)
      clear_addr <= clear_addr + 1'b1;
    else
      clear_addr <= '0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      mode_run <= 1'b0;
    else if (state == IDLE && filt_en)
      mode_run <= mode_cfg;
  end

  assign filt_run = (state == RUN);
  assign filt_idle = (state == IDLE);
  assign flush = !filt_run;

  // HISTORY ACCESS WHILE IDLE
  logic       debug;
  logic [1:0] debug_read;
  logic       debug_select;
  logic [1:0] debug_done;
  logic       clear;
  logic [1:0] side_valid;
  logic [1:0] side_write;
  logic [7:0] side_addr;
  logic [63:0] side_wdata;
  logic [63:0] hist0_rdata;
  logic [63:0] hist1_rdata;

  assign debug = dbg_req && filt_idle;
  assign clear = (state == CLEAR);
  assign side_valid[0] = clear || (debug && !dbg_sel);
  assign side_valid[1] = clear || (debug && dbg_sel);
  assign side_write = {2{clear || dbg_we}};
  assign side_addr = clear ? clear_addr : dbg_row;
  assign side_wdata = clear ? '0 : dbg_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      debug_read <= '0;
      debug_done <= '0;
      dbg_ack <= 1'b0;
    end else begin
      debug_read <= {debug_read[0], debug && !dbg_we};
      debug_done <= {debug_done[0], dbg_req};
      dbg_ack <= debug_done[1];
    end
  end

  // The select is a held field of the APB side, so it is taken only with the request.
  always_ff @(posedge clk) begin
    if (dbg_req)
      debug_select <= dbg_sel;
  end

  // The read data register has no reset and keeps the last word read.
  always_ff @(posedge clk) begin
    if (debug_read[1])
      dbg_rdata <= debug_select ? hist1_rdata : hist0_rdata;
  end

  assert property (@(posedge clk) disable iff (rst) dbg_req |-> filt_idle)
    else $error("decim_engine: history access while the filters are enabled");

  // INPUT PAIRING AND QUEUE
  logic        input_full;
  logic        input_empty;
  logic        input_accept;
  logic        input_pair_valid;
  logic [63:0] input_pair_data;
  logic        input_pair_first;
  logic [3:0]  input_pair_pointer;
  logic [71:0] input_head;
  logic        input_pop;

  assign input_accept = mix_valid && filt_run && !input_full;

  always_ff @(posedge clk) begin
    if (rst)
      filt_ovf <= 1'b0;
    else
      filt_ovf <= mix_valid && filt_run && input_full;
  end

  decim_pairing #(
    .CONTEXTS (8)
  ) u_input_pairing (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .in_valid     (input_accept),
    .in_context   (mix_stream),
    .in_data      (mix_data),
    .in_first     (mix_first),
    .pair_valid   (input_pair_valid),
    .pair_data    (input_pair_data),
    .pair_first   (input_pair_first),
    .pair_pointer (input_pair_pointer)
  );

  decim_queue #(
    .DEPTH (INPUT_DEPTH),
    .WIDTH (72)
  ) u_input_queue (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush),
    .push      (input_pair_valid),
    .push_data ({input_pair_first, input_pair_pointer, mix_stream, input_pair_data}),
    .pop       (input_pop),
    .head      (input_head),
    .empty     (input_empty),
    .full      (input_full)
  );

  // ENGINE 0
  logic [72:0] return_head;
  logic        return_empty;
  logic        return_pop;
  logic        take0;
  logic        job0_valid;
  logic [63:0] job0_pair;
  logic        job0_first;
  logic [3:0]  job0_pointer;
  logic [2:0]  job0_stream;
  logic [1:0]  job0_level;
  logic        mem0_ce;
  logic        mem0_we;
  logic [7:0]  mem0_addr;
  logic [63:0] mem0_wdata;
  logic        out0_valid;
  logic [2:0]  out0_stream;
  logic [1:0]  out0_level;
  logic        out0_first;
  logic [31:0] out0_data;

  // Later-stage jobs take precedence over input jobs.
  always_comb begin
    if (!return_empty) begin
      job0_valid = 1'b1;
      job0_first = return_head[72];
      job0_pointer = return_head[71:68];
      job0_stream = return_head[67:65];
      job0_level = return_head[64] ? 2'd2 : 2'd1;
      job0_pair = return_head[63:0];
    end else begin
      job0_valid = !input_empty;
      job0_first = input_head[71];
      job0_pointer = input_head[70:67];
      job0_stream = input_head[66:64];
      job0_level = 2'd0;
      job0_pair = input_head[63:0];
    end
  end

  assign return_pop = take0 && !return_empty;
  assign input_pop = take0 && return_empty;

  decim_fir #(
    .ENGINE     (0),
    .LEVEL_BITS (2)
  ) u_engine0 (
    .clk         (clk),
    .rst         (rst),
    .flush       (flush),
    .mode        (mode_run),
    .job_valid   (job0_valid),
    .job_pair    (job0_pair),
    .job_first   (job0_first),
    .job_pointer (job0_pointer),
    .job_stream  (job0_stream),
    .job_level   (job0_level),
    .job_take    (take0),
    .side_valid  (side_valid[0]),
    .side_write  (side_write[0]),
    .side_addr   (side_addr),
    .side_wdata  (side_wdata),
    .mem_ce      (mem0_ce),
    .mem_we      (mem0_we),
    .mem_addr    (mem0_addr),
    .mem_wdata   (mem0_wdata),
    .mem_rdata   (hist0_rdata),
    .out_valid   (out0_valid),
    .out_stream  (out0_stream),
    .out_level   (out0_level),
    .out_first   (out0_first),
    .out_data    (out0_data)
  );

  sram_256x64 hist0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem0_ce),
    .we      (mem0_we),
    .addr    (mem0_addr),
    .wdata   (mem0_wdata),
    .rdata   (hist0_rdata)
  );

  // FORWARD PAIRING AND QUEUE
  // Engine 0's stage 0 and 2 results become engine 1's stage 1 and 3 jobs.
  logic        final0;
  logic        forward_valid;
  logic        forward_pair_valid;
  logic [63:0] forward_pair_data;
  logic        forward_pair_first;
  logic [3:0]  forward_pair_pointer;
  logic [72:0] forward_head;
  logic        forward_empty;
  logic        take1;

  assign final0 = (out0_level == 2'd2);
  assign forward_valid = out0_valid && !final0;

  decim_pairing #(
    .CONTEXTS (16)
  ) u_forward_pairing (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .in_valid     (forward_valid),
    .in_context   ({out0_level[0], out0_stream}),
    .in_data      (out0_data),
    .in_first     (out0_first),
    .pair_valid   (forward_pair_valid),
    .pair_data    (forward_pair_data),
    .pair_first   (forward_pair_first),
    .pair_pointer (forward_pair_pointer)
  );

  decim_queue #(
    .DEPTH (FORWARD_DEPTH),
    .WIDTH (73)
  ) u_forward_queue (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush),
    .push      (forward_pair_valid),
    .push_data ({forward_pair_first, forward_pair_pointer, out0_stream, out0_level[0], forward_pair_data}),
    .pop       (take1),
    .head      (forward_head),
    .empty     (forward_empty),
    .full      ()
  );

  // ENGINE 1
  logic        mem1_ce;
  logic        mem1_we;
  logic [7:0]  mem1_addr;
  logic [63:0] mem1_wdata;
  logic        out1_valid;
  logic [2:0]  out1_stream;
  logic        out1_level;
  logic        out1_first;
  logic [31:0] out1_data;

  decim_fir #(
    .ENGINE     (1),
    .LEVEL_BITS (1)
  ) u_engine1 (
    .clk         (clk),
    .rst         (rst),
    .flush       (flush),
    .mode        (mode_run),
    .job_valid   (!forward_empty),
    .job_pair    (forward_head[63:0]),
    .job_first   (forward_head[72]),
    .job_pointer (forward_head[71:68]),
    .job_stream  (forward_head[67:65]),
    .job_level   (forward_head[64]),
    .job_take    (take1),
    .side_valid  (side_valid[1]),
    .side_write  (side_write[1]),
    .side_addr   (side_addr),
    .side_wdata  (side_wdata),
    .mem_ce      (mem1_ce),
    .mem_we      (mem1_we),
    .mem_addr    (mem1_addr),
    .mem_wdata   (mem1_wdata),
    .mem_rdata   (hist1_rdata),
    .out_valid   (out1_valid),
    .out_stream  (out1_stream),
    .out_level   (out1_level),
    .out_first   (out1_first),
    .out_data    (out1_data)
  );

  sram_256x64 hist1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem1_ce),
    .we      (mem1_we),
    .addr    (mem1_addr),
    .wdata   (mem1_wdata),
    .rdata   (hist1_rdata)
  );

  assert property (@(posedge clk) disable iff (rst) debug_read[1] |-> $past(debug_select ? mem1_ce : mem0_ce))
    else $error("decim_engine: history read data taken without an access");

  // RETURN PAIRING AND QUEUE
  // Engine 1's stage 1 results, and its stage 3 results in mode 1, go back
  // to engine 0. Stage 4 contexts sit above the eight stage 2 ones.
  logic        final1;
  logic        return_valid;
  logic [3:0]  return_context;
  logic        return_pair_valid;
  logic [63:0] return_pair_data;
  logic        return_pair_first;
  logic [3:0]  return_pair_pointer;

  assign final1 = out1_level && !mode_run;
  assign return_valid = out1_valid && !final1;
  assign return_context = out1_level ? {2'b10, out1_stream[1:0]} : {1'b0, out1_stream};

  decim_pairing #(
    .CONTEXTS (12)
  ) u_return_pairing (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .in_valid     (return_valid),
    .in_context   (return_context),
    .in_data      (out1_data),
    .in_first     (out1_first),
    .pair_valid   (return_pair_valid),
    .pair_data    (return_pair_data),
    .pair_first   (return_pair_first),
    .pair_pointer (return_pair_pointer)
  );

  decim_queue #(
    .DEPTH (RETURN_DEPTH),
    .WIDTH (73)
  ) u_return_queue (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush),
    .push      (return_pair_valid),
    .push_data ({return_pair_first, return_pair_pointer, out1_stream, out1_level, return_pair_data}),
    .pop       (return_pop),
    .head      (return_head),
    .empty     (return_empty),
    .full      ()
  );

  // DECIMATED OUTPUT
  always_comb begin
    if (mode_run) begin
      dec_valid = out0_valid && final0;
      dec_stream = out0_stream;
      dec_data = out0_data;
      dec_first = out0_first;
    end else begin
      dec_valid = out1_valid && final1;
      dec_stream = out1_stream;
      dec_data = out1_data;
      dec_first = out1_first;
    end
  end

endmodule
