// SDRAM command controller

module yav1_sdram_ctrl #(
  parameter int CLK_PS          = 10_000,
  parameter int POWERUP_CYCLES  = 20_000,
  parameter int REFRESH_CYCLES  = 750,
  parameter int INIT_REFRESHES  = 8,
  parameter int CAS_LATENCY     = 3,
  parameter int CAPTURE_EDGE    = 2,
  parameter int RETURN_WORDS    = 32
) (
  input  logic        clk,
  input  logic        por_rst_n,
  input  logic        rst_n,

  // core reads, already crossed
  input  logic        rq_valid,
  output logic        rq_ready,
  input  logic [19:0] rq_addr,
  output logic        rt_valid,
  output logic [31:0] rt_data,
  input  logic [5:0]  rt_count,
  input  logic        core_flush,
  output logic        core_busy,

  // host write queue, already crossed
  input  logic        wq_valid,
  output logic        wq_ready,
  input  logic [33:0] wq_entry,

  // fence completion
  output logic        fence_valid,
  input  logic        fence_ready,
  output logic [31:0] fence_data,

  output logic        init_done,

  // to the I/O cell registers
  output logic        cke,
  output logic        cs_n,
  output logic        ras_n,
  output logic        cas_n,
  output logic        we_n,
  output logic [1:0]  ba,
  output logic [11:0] a,
  output logic [3:0]  dqm,
  output logic [31:0] dq_out,
  output logic        dq_oe,
  input  logic [31:0] dq_in
);

  // Part timing in picoseconds. Every figure is an assumed typical value
  // for a 256 Mbit x32 SDR SDRAM of the -6 speed grade.
  localparam int T_RCD_PS = 18_000;
  localparam int T_RP_PS  = 18_000;
  localparam int T_RAS_PS = 42_000;
  localparam int T_RC_PS  = 60_000;
  localparam int T_RRD_PS = 12_000;
  localparam int T_WR_PS  = 12_000;
  localparam int T_RFC_PS = 60_000;

  // Count each minimum against a clock 0.1% faster than nominal, because the
  // oscillator and the PLL may run fast. An exact count of 10 ns cycles left
  // tRC and tRFC with no margin at all.
  localparam int CLK_MIN_PS = CLK_PS - CLK_PS / 1000;

  function automatic int cycles(input int ps);
    return (ps + CLK_MIN_PS - 1) / CLK_MIN_PS;
  endfunction

  localparam int BURST    = 8;
  localparam int REFRESH_W = $clog2(REFRESH_CYCLES);
  localparam int T_RCD    = cycles(T_RCD_PS);
  localparam int T_RP     = cycles(T_RP_PS);
  localparam int T_RAS    = cycles(T_RAS_PS);
  localparam int T_RC     = cycles(T_RC_PS);
  localparam int T_RRD    = cycles(T_RRD_PS);
  localparam int T_WR     = cycles(T_WR_PS);
  localparam int T_RFC    = cycles(T_RFC_PS);
  localparam int T_MRD    = 2;

  // Bus turnaround. A write after a read waits until the last read word
  // has left the bus, and a precharge after a write waits out write recovery.
  localparam int READ_TO_WRITE  = BURST + CAS_LATENCY + 1;
  localparam int WRITE_TO_PRE   = BURST - 1 + T_WR;
  localparam int READ_TO_PRE    = BURST;
  localparam int RETURN_LATENCY = CAS_LATENCY + CAPTURE_EDGE;

  // A fence waits one more cycle than a precharge would, because the data
  // reaches the part through the I/O register half a cycle after the
  // command register.
  localparam int WRITE_TO_QUIET = BURST + T_WR + 1;
  localparam int KEEP_SETTLE_CYCLES = WRITE_TO_QUIET;

  // BL8, sequential, CL3, burst writes
  localparam logic [11:0] MODE_WORD = {5'b00000, 3'(CAS_LATENCY), 1'b0, 3'b011};

  typedef enum logic [2:0] {
    ST_POWERUP,
    ST_INIT_PRE,
    ST_INIT_MODE,
    ST_INIT_REFRESH,
    ST_IDLE,
    ST_ACCESS,
    ST_REFRESH
  } state_e;

  typedef enum logic [3:0] {
    CMD_INHIBIT = 4'b1111,
    CMD_NOP     = 4'b0111,
    CMD_ACT     = 4'b0011,
    CMD_READ    = 4'b0101,
    CMD_WRITE   = 4'b0100,
    CMD_PRE     = 4'b0010,
    CMD_REF     = 4'b0001,
    CMD_MODE    = 4'b0000
  } cmd_e;

  // ------------------------------------------------------------------
  // Refresh keeper, reset only at power-on
  // ------------------------------------------------------------------

  // The keeper runs through a channel reset. While the channel is held it
  // closes every bank and issues the owed refreshes itself, so an initialised
  // array keeps its contents however long the reset lasts. It does not
  // refresh before the power-on initialisation has ended, because the array
  // holds no data yet.
  logic [14:0] powerup_count;
  logic        powered_up;
  logic [REFRESH_W-1:0] refresh_timer;
  logic [3:0]  refresh_owed;
  logic        first_init;
  logic        refresh_issued;
  logic        chan_live, chan_live_por;
  logic        keep_refresh;
  logic [3:0]  keep_wait;
  logic [3:0]  keep_cmd, ctrl_cmd;

  // Flop the channel reset before synchronizing it, so no net is both a
  // reset and data.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      chan_live <= 1'b0;
    else
      chan_live <= 1'b1;

  yav1_sync2 live_sync (.clk(clk), .rst_n(por_rst_n), .d(chan_live), .q(chan_live_por));

  typedef enum logic [1:0] {
    KEEP_IDLE,
    KEEP_SETTLE,
    KEEP_CLOSED
  } keep_e;

  keep_e keep_state;

  // Refresh only an array that has been initialised.
  assign keep_refresh = keep_state == KEEP_CLOSED && !chan_live_por && !first_init &&
                        keep_wait == '0 && refresh_owed != '0;

  always_ff @(posedge clk or negedge por_rst_n)
    if (!por_rst_n) begin
      keep_state <= KEEP_IDLE;
      keep_wait  <= '0;
      keep_cmd   <= CMD_NOP;
    end else begin
      keep_cmd <= CMD_NOP;
      if (keep_wait != '0)
        keep_wait <= keep_wait - 1'b1;

      if (chan_live_por || first_init) begin
        keep_state <= KEEP_IDLE;
      end else begin
        unique case (keep_state)
          // wait out a burst cut by the reset, its write recovery and tRAS
          KEEP_IDLE: begin
            keep_state <= KEEP_SETTLE;
            keep_wait  <= 4'(KEEP_SETTLE_CYCLES);
          end
          KEEP_SETTLE:
            if (keep_wait == '0) begin
              keep_state <= KEEP_CLOSED;
              keep_cmd   <= CMD_PRE;
              keep_wait  <= 4'(T_RP - 1);
            end
          KEEP_CLOSED:
            if (keep_refresh) begin
              keep_cmd  <= CMD_REF;
              keep_wait <= 4'(T_RFC - 1);
            end
          default:
            keep_state <= KEEP_IDLE;
        endcase
      end
    end

  always_ff @(posedge clk or negedge por_rst_n)
    if (!por_rst_n) begin
      powerup_count <= '0;
      powered_up    <= 1'b0;
      cke           <= 1'b0;
      first_init    <= 1'b1;
      refresh_timer <= '0;
      refresh_owed  <= '0;
    end else begin
      // count out the power-up wait
      if (!powered_up) begin
        powerup_count <= powerup_count + 1'b1;
        if (powerup_count == 15'(POWERUP_CYCLES - 1))
          powered_up <= 1'b1;
        if (powerup_count == 15'(POWERUP_CYCLES / 2))
          cke <= 1'b1;
      end

      if (init_done)
        first_init <= 1'b0;

      // count owed refreshes
      if (powered_up) begin
        if (refresh_timer == REFRESH_W'(REFRESH_CYCLES - 1))
          refresh_timer <= '0;
        else
          refresh_timer <= refresh_timer + 1'b1;
      end

      if (refresh_timer == REFRESH_W'(REFRESH_CYCLES - 1) && !refresh_issued) begin
        if (refresh_owed != 4'hf)
          refresh_owed <= refresh_owed + 1'b1;
      end else if (refresh_timer != REFRESH_W'(REFRESH_CYCLES - 1) && refresh_issued) begin
        if (refresh_owed != 4'h0)
          refresh_owed <= refresh_owed - 1'b1;
      end
    end

  // ------------------------------------------------------------------
  // Write staging
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {
    STAGE_EMPTY,
    STAGE_FILL,
    STAGE_FULL,
    STAGE_DRAIN
  } stage_e;

  stage_e       stage_state;
  logic [22:3]  stage_addr;
  logic [31:0]  stage_data [BURST];
  logic [2:0]   stage_index;
  logic [2:0]   drain_index;
  logic [3:0]   write_recovery;
  logic         write_issue;

  logic [1:0]   entry_kind;
  logic         writes_quiet;

  assign entry_kind   = wq_entry[33:32];
  assign writes_quiet = stage_state == STAGE_EMPTY && write_recovery == '0;

  // Hand a fence on only when every earlier write has recovered.
  assign fence_valid = wq_valid && entry_kind == 2'd2 && writes_quiet;
  assign fence_data  = wq_entry[31:0];

  // An address or fence that arrives in the middle of a burst discards the
  // partial burst, which is what a host reset leaves behind.
  always_comb begin
    wq_ready = 1'b0;
    if (wq_valid)
      unique case (entry_kind)
        2'd0:    wq_ready = stage_state == STAGE_EMPTY || stage_state == STAGE_FILL;
        2'd1:    wq_ready = stage_state == STAGE_EMPTY || stage_state == STAGE_FILL;
        2'd2:    wq_ready = fence_ready && writes_quiet;
        default: wq_ready = 1'b1;
      endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_state    <= STAGE_EMPTY;
      stage_index    <= '0;
      drain_index    <= '0;
      write_recovery <= '0;
    end else begin
      if (write_recovery != '0)
        write_recovery <= write_recovery - 1'b1;

      unique case (stage_state)
        STAGE_EMPTY, STAGE_FILL: begin
          if (wq_valid && wq_ready && entry_kind == 2'd0) begin
            stage_state <= STAGE_FILL;
            stage_index <= '0;
          end else if (wq_valid && wq_ready && entry_kind == 2'd1 && stage_state == STAGE_FILL) begin
            stage_index <= stage_index + 1'b1;
            if (stage_index == 3'd7)
              stage_state <= STAGE_FULL;
          end else if (wq_valid && entry_kind == 2'd2 && stage_state == STAGE_FILL) begin
            stage_state <= STAGE_EMPTY;
          end
        end
        STAGE_FULL:
          if (write_issue) begin
            stage_state    <= STAGE_DRAIN;
            drain_index    <= 3'd1;
            write_recovery <= 4'(WRITE_TO_QUIET - 1);
          end
        STAGE_DRAIN: begin
          drain_index <= drain_index + 1'b1;
          if (drain_index == 3'd7)
            stage_state <= STAGE_EMPTY;
        end
        default: stage_state <= STAGE_EMPTY;
      endcase
    end

  always_ff @(posedge clk) begin
    if (wq_valid && wq_ready && entry_kind == 2'd0)
      stage_addr <= wq_entry[22:3];
    if (wq_valid && wq_ready && entry_kind == 2'd1 && stage_state == STAGE_FILL)
      stage_data[stage_index] <= wq_entry[31:0];
  end

  // ------------------------------------------------------------------
  // Bank and bus timers
  // ------------------------------------------------------------------

  logic [3:0]       bank_open;
  logic [3:0][11:0] bank_row;
  logic [3:0][3:0]  act_wait;
  logic [3:0][3:0]  pre_wait;
  logic [3:0][3:0]  rw_wait;
  logic [3:0]       rrd_wait;
  logic [3:0]       read_wait;
  logic [3:0]       write_wait;
  logic [3:0]       cmd_wait;

  // ------------------------------------------------------------------
  // Command sequencer
  // ------------------------------------------------------------------

  state_e      state;
  logic [3:0]  init_refreshes;
  logic        job_read;
  logic        last_was_read;
  logic [1:0]  job_bank;
  logic [11:0] job_row;
  logic [8:0]  job_col;
  logic [5:0]  reads_pending;

  logic        read_eligible, write_eligible, take_read, take_write;
  logic        all_closed, all_act_ready, all_pre_ready;
  logic        job_open, job_hit, return_room;
  logic        read_held, read_hit, write_hit;
  logic [6:0]  room_left;
  logic [19:0] read_addr;
  logic        issue_act, issue_read, issue_write, issue_pre, issue_pre_all;
  logic        issue_refresh, issue_mode;
  logic        drop_job;

  // Accept a read only with room in the return FIFO for it and every read
  // already accepted.
  assign read_eligible  = read_held && !core_flush && return_room;
  assign write_eligible = stage_state == STAGE_FULL;
  assign take_read      = state == ST_IDLE && refresh_owed == '0 && read_eligible &&
                          (!write_eligible || !last_was_read);
  assign take_write     = state == ST_IDLE && refresh_owed == '0 && write_eligible && !take_read;

  // Hold the head request in flops, so the row compare starts from a
  // register and not from the FIFO's memory.
  assign rq_ready       = !read_held && !core_flush;

  assign all_closed     = bank_open == '0;
  assign read_hit       = bank_open[read_addr[7:6]] && bank_row[read_addr[7:6]] == read_addr[19:8];
  assign write_hit      = bank_open[stage_addr[10:9]] && bank_row[stage_addr[10:9]] == stage_addr[22:11];
  assign drop_job       = state == ST_ACCESS && job_read && core_flush;

  always_comb begin
    all_act_ready = 1'b1;
    all_pre_ready = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (act_wait[b] != '0)
        all_act_ready = 1'b0;
      if (bank_open[b] && pre_wait[b] != '0)
        all_pre_ready = 1'b0;
    end
  end

  always_comb begin
    issue_act     = 1'b0;
    issue_read    = 1'b0;
    issue_write   = 1'b0;
    issue_pre     = 1'b0;
    issue_pre_all = 1'b0;
    issue_refresh = 1'b0;
    issue_mode    = 1'b0;

    unique case (state)
      ST_INIT_PRE:
        issue_pre_all = cmd_wait == '0;
      ST_INIT_MODE:
        issue_mode = cmd_wait == '0;
      ST_INIT_REFRESH:
        issue_refresh = cmd_wait == '0 && all_act_ready;
      ST_ACCESS:
        if (!drop_job) begin
          if (job_hit) begin
            if (rw_wait[job_bank] == '0) begin
              issue_read  = job_read && read_wait == '0;
              issue_write = !job_read && write_wait == '0;
            end
          end else if (job_open) begin
            issue_pre = pre_wait[job_bank] == '0;
          end else begin
            issue_act = act_wait[job_bank] == '0 && rrd_wait == '0;
          end
        end
      ST_REFRESH:
        if (!all_closed)
          issue_pre_all = all_pre_ready;
        else
          issue_refresh = all_act_ready;
      default: ;
    endcase
  end

  assign write_issue    = issue_write;
  assign refresh_issued = issue_refresh || keep_refresh;

  // sequencer state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= ST_POWERUP;
      init_done      <= 1'b0;
      init_refreshes <= '0;
      last_was_read  <= 1'b0;
      cmd_wait       <= '0;
    end else begin
      if (cmd_wait != '0)
        cmd_wait <= cmd_wait - 1'b1;

      unique case (state)
        // Start only after the keeper has let go of the pins.
        ST_POWERUP:
          if (powered_up && chan_live_por && keep_wait == '0)
            state <= ST_INIT_PRE;
        ST_INIT_PRE:
          if (issue_pre_all) begin
            state    <= ST_INIT_MODE;
            cmd_wait <= 4'(T_RP - 1);
          end
        ST_INIT_MODE:
          if (issue_mode) begin
            state          <= ST_INIT_REFRESH;
            cmd_wait       <= 4'(T_MRD - 1);
            init_refreshes <= first_init ? 4'(INIT_REFRESHES) : 4'd1;
          end
        ST_INIT_REFRESH:
          if (issue_refresh) begin
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 4'd1) begin
              state     <= ST_IDLE;
              init_done <= 1'b1;
            end
          end
        ST_IDLE:
          if (refresh_owed != '0)
            state <= ST_REFRESH;
          else if (take_read || take_write) begin
            state         <= ST_ACCESS;
            last_was_read <= take_read;
          end
        ST_ACCESS:
          if (drop_job || issue_read || issue_write)
            state <= ST_IDLE;
        ST_REFRESH:
          if (issue_refresh)
            state <= ST_IDLE;
        default:
          state <= ST_IDLE;
      endcase
    end

  // Keep the open and hit state of the job's bank in flops, so the command
  // decision does not wait for a row compare.
  always_ff @(posedge clk) begin
    if (take_read) begin
      job_open <= bank_open[read_addr[7:6]];
      job_hit  <= read_hit;
    end else if (take_write) begin
      job_open <= bank_open[stage_addr[10:9]];
      job_hit  <= write_hit;
    end else if (issue_act) begin
      job_open <= 1'b1;
      job_hit  <= 1'b1;
    end else if (issue_pre || issue_pre_all) begin
      job_open <= 1'b0;
      job_hit  <= 1'b0;
    end
  end

  // job fields
  always_ff @(posedge clk) begin
    if (take_read) begin
      job_read <= 1'b1;
      job_row  <= read_addr[19:8];
      job_bank <= read_addr[7:6];
      job_col  <= {read_addr[5:0], 3'b000};
    end else if (take_write) begin
      job_read <= 1'b0;
      job_row  <= stage_addr[22:11];
      job_bank <= stage_addr[10:9];
      job_col  <= {stage_addr[8:3], 3'b000};
    end
  end

  // bank state and timers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_open  <= '0;
      act_wait   <= '0;
      pre_wait   <= '0;
      rw_wait    <= '0;
      rrd_wait   <= '0;
      read_wait  <= '0;
      write_wait <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (act_wait[b] != '0) act_wait[b] <= act_wait[b] - 1'b1;
        if (pre_wait[b] != '0) pre_wait[b] <= pre_wait[b] - 1'b1;
        if (rw_wait[b]  != '0) rw_wait[b]  <= rw_wait[b]  - 1'b1;
      end
      if (rrd_wait   != '0) rrd_wait   <= rrd_wait   - 1'b1;
      if (read_wait  != '0) read_wait  <= read_wait  - 1'b1;
      if (write_wait != '0) write_wait <= write_wait - 1'b1;

      if (issue_act) begin
        bank_open[job_bank] <= 1'b1;
        act_wait[job_bank]  <= 4'(T_RC - 1);
        pre_wait[job_bank]  <= 4'(T_RAS - 1);
        rw_wait[job_bank]   <= 4'(T_RCD - 1);
        rrd_wait            <= 4'(T_RRD - 1);
      end

      if (issue_pre) begin
        bank_open[job_bank] <= 1'b0;
        act_wait[job_bank]  <= 4'(T_RP - 1);
      end

      if (issue_pre_all) begin
        bank_open <= '0;
        for (int b = 0; b < 4; b++)
          act_wait[b] <= 4'(T_RP - 1);
      end

      if (issue_refresh)
        for (int b = 0; b < 4; b++)
          act_wait[b] <= 4'(T_RFC - 1);

      if (issue_read) begin
        read_wait          <= 4'(BURST - 1);
        write_wait         <= 4'(READ_TO_WRITE - 1);
        pre_wait[job_bank] <= 4'(READ_TO_PRE - 1);
      end

      if (issue_write) begin
        read_wait          <= 4'(BURST - 1);
        write_wait         <= 4'(BURST - 1);
        pre_wait[job_bank] <= 4'(WRITE_TO_PRE - 1);
      end
    end

  always_ff @(posedge clk)
    if (issue_act)
      bank_row[job_bank] <= job_row;

  // ------------------------------------------------------------------
  // Read returns
  // ------------------------------------------------------------------

  // Compare the return count with the room that the words still owed leave,
  // which is worked out from a register, so that the count's subtract is the
  // only arithmetic before the compare. With 32 return words this equals
  // rt_count + reads_pending + BURST <= RETURN_WORDS in 7 bits for every
  // reads_pending up to 56, and the room check keeps it at 32 or below.
  assign room_left = 7'(RETURN_WORDS - BURST) - 7'(reads_pending);

  logic [RETURN_LATENCY:0] return_pipe;
  logic [2:0]              return_more;
  logic                    return_word;

  assign return_word = return_pipe[RETURN_LATENCY] || return_more != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      return_pipe   <= '0;
      return_more   <= '0;
      reads_pending <= '0;
      return_room   <= 1'b0;
    end else begin
      return_pipe <= {return_pipe[RETURN_LATENCY-1:0], issue_read};

      if (return_pipe[RETURN_LATENCY])
        return_more <= 3'd7;
      else if (return_more != '0)
        return_more <= return_more - 1'b1;

      // A take moves the sequencer out of idle for at least a cycle, so
      // the registered room check never sees a stale count.
      return_room <= !room_left[6] && 7'(rt_count) <= room_left;

      // count words owed to the return FIFO
      reads_pending <= reads_pending + (take_read ? 6'(BURST) : 6'd0)
                                     - (drop_job ? 6'(BURST) : 6'd0)
                                     - (return_word ? 6'd1 : 6'd0);
    end

  // The return FIFO ignores these pushes while a core flush holds it in
  // reset, which discards the data of reads that were already issued.
  assign rt_valid  = return_word;
  assign rt_data   = dq_in;
  assign core_busy = reads_pending != '0 || read_held;

  // A core flush drops the held request along with the job.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_held <= 1'b0;
    else if (core_flush || take_read)
      read_held <= 1'b0;
    else if (rq_valid && rq_ready)
      read_held <= 1'b1;

  always_ff @(posedge clk)
    if (rq_valid && rq_ready)
      read_addr <= rq_addr;

  // ------------------------------------------------------------------
  // Command and data registers
  // ------------------------------------------------------------------

  // Set the address from the sequencer state alone. It only matters in a
  // cycle that issues a command, and this keeps it off the issue logic.
  always_ff @(posedge clk)
    unique case (state)
      ST_ACCESS: begin
        ba <= job_bank;
        a  <= job_hit ? {3'b000, job_col} : job_open ? 12'h000 : job_row;
      end
      ST_INIT_MODE: begin
        ba <= 2'b00;
        a  <= MODE_WORD;
      end
      default: begin
        ba <= 2'b00;
        a  <= 12'h400;
      end
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ctrl_cmd <= CMD_INHIBIT;
      dqm   <= 4'hf;
      dq_oe <= 1'b0;
    end else begin
      unique case (1'b1)
        issue_act:                  ctrl_cmd <= CMD_ACT;
        issue_read:                 ctrl_cmd <= CMD_READ;
        issue_write:                ctrl_cmd <= CMD_WRITE;
        issue_pre || issue_pre_all: ctrl_cmd <= CMD_PRE;
        issue_refresh:              ctrl_cmd <= CMD_REF;
        issue_mode:                 ctrl_cmd <= CMD_MODE;
        default:                    ctrl_cmd <= CMD_NOP;
      endcase
      dqm   <= init_done ? 4'h0 : 4'hf;
      dq_oe <= issue_write || stage_state == STAGE_DRAIN;
    end

  // Merge the keeper's commands. Its NOP leaves every controller command
  // as it is, and the controller sends only INHIBIT while in reset.
  assign {cs_n, ras_n, cas_n, we_n} = ctrl_cmd & keep_cmd;

  always_ff @(posedge clk)
    dq_out <= issue_write ? stage_data[0] : stage_data[drain_index];

endmodule
