// DRAM rank model with DFI command checks

module nmp_dram_rank
  import nmp_bench_pkg::*;
#(
  parameter int RANK = 0
) (
  input  logic           clk,
  input  logic           core_reset_n,
  input  logic           checking,
  input  logic           lone_rows,
  input  engine_config_t timing,
  input  longint unsigned seed,

  input  logic [13:0]    address_p0,
  input  logic [13:0]    address_p1,
  input  logic [13:0]    address_p2,
  input  logic [13:0]    address_p3,
  input  logic           cs_p0,
  input  logic           cs_p1,
  input  logic           cs_p2,
  input  logic           cs_p3,
  input  logic           rddata_en_p0,
  input  logic           rddata_en_p1,
  input  logic           rddata_en_p2,
  input  logic           rddata_en_p3,
  output logic [63:0]    rddata_w0,
  output logic [63:0]    rddata_w1,
  output logic [63:0]    rddata_w2,
  output logic [63:0]    rddata_w3,
  output logic           rddata_valid_w0,
  output logic           rddata_valid_w1,
  output logic           rddata_valid_w2,
  output logic           rddata_valid_w3,

  input  logic           idx_valid,
  input  logic           idx_ready,
  input  logic [255:0]   idx_data,

  input  logic           inject_beat,
  input  logic           exact_refresh,
  output logic           refresh_issued,
  output int unsigned    read_decided,
  output int unsigned    precharge_decided,
  output int unsigned    beats_pending,
  output int unsigned    beats_delivered,
  output int unsigned    open_banks,
  output int unsigned    refreshes,
  output int             refresh_owed_peak,
  output int unsigned    commands,
  output int unsigned    starts_checked,
  output int unsigned    reads_timed
);

  localparam longint NEVER = -64'sd1_000_000;
  localparam int RING = 128;
  localparam int SEPARATION = 6;

  typedef enum logic [4:0] {
    CODE_ACT = 5'b00000,
    CODE_READ = 5'b11101,
    CODE_PRE = 5'b01011,
    CODE_PREA = 5'b11011,
    CODE_REF = 5'b10011
  } command_code_t;

  longint          cycle = 0;
  longint unsigned random_state = 0;

  // Bank and timing state
  logic            bank_open[32];
  logic [15:0]     open_row[32];
  longint          last_activate[32];
  longint          last_read[32];
  longint          last_precharge[32];
  longint          last_group_activate[8];
  longint          last_group_read[8];
  longint          activate_history[4];
  int              activate_slot = 0;
  longint          last_refresh = NEVER;

  // Last READ on the bus and the cycle its second beat is due
  longint          last_read_any = NEVER;
  longint          read_landing = NEVER;
  logic [4:0]      last_code = 5'b00000;
  int unsigned     read_decided_count = 0;
  int unsigned     precharge_decided_count = 0;

  // Configuration changes
  engine_config_t  current = '0;
  engine_config_t  previous = '0;
  longint          change_cycle = NEVER;

  // Read data and rddata_en schedule
  logic            data_scheduled[RING];
  logic [255:0]    data_at[RING];
  logic [1:0]      enable_at[RING];
  int unsigned     pending = 0;

  // Reset tracking
  longint          reset_fall = NEVER;
  longint          reset_rise = NEVER;
  logic            reset_seen = 1'b0;
  int              commands_since_reset = 0;

  // Counters, published after each edge
  logic            refresh_now = 1'b0;
  int unsigned     delivered_count = 0;
  int unsigned     refresh_count = 0;
  int unsigned     command_count = 0;
  int              owed_peak = 0;

  // Rows taken for this rank and not yet read in full, in the order taken
  typedef struct {
    int         bag;
    int         bank;
    int         row;
    int         column;
    int         bursts;
    logic [7:0] read_mask;
    bit         shared;
    bit         unknown;
    bit         counted;
  } queued_row_t;

  typedef struct {
    longint cycle;
    int     bag;
    int     offset;
    bit     known;
  } read_record_t;

  queued_row_t     queued_rows[$];
  int unsigned     partly_read[int];
  read_record_t    read_history[$];
  int unsigned     first_reads_checked = 0;
  int unsigned     timed_count = 0;

  // Refresh accounting
  logic            refresh_armed = 1'b0;
  longint          refresh_epoch = 0;
  longint          refresh_phase = 0;
  int              owed = 0;
  logic            interval_changed = 1'b0;
  int              interval_before = 0;

  initial begin
    for (int bank = 0; bank < 32; bank++) begin
      bank_open[bank] = 1'b0;
      open_row[bank] = '0;
      last_activate[bank] = NEVER;
      last_read[bank] = NEVER;
      last_precharge[bank] = NEVER;
    end
    for (int group = 0; group < 8; group++) begin
      last_group_activate[group] = NEVER;
      last_group_read[group] = NEVER;
    end
    for (int slot = 0; slot < 4; slot++) begin
      activate_history[slot] = NEVER;
    end
    for (int slot = 0; slot < RING; slot++) begin
      data_scheduled[slot] = 1'b0;
      data_at[slot] = '0;
      enable_at[slot] = 2'd0;
    end
    rddata_w0 = '0;
    rddata_w1 = '0;
    rddata_w2 = '0;
    rddata_w3 = '0;
    rddata_valid_w0 = 1'b0;
    rddata_valid_w1 = 1'b0;
    rddata_valid_w2 = 1'b0;
    rddata_valid_w3 = 1'b0;
    refresh_issued = 1'b0;
    read_decided = 0;
    precharge_decided = 0;
    beats_pending = 0;
    beats_delivered = 0;
    open_banks = 0;
    refreshes = 0;
    refresh_owed_peak = 0;
    commands = 0;
    starts_checked = 0;
    reads_timed = 0;
  end

  function automatic string label();
    return $sformatf("rank %0d cycle %0d", RANK, cycle);
  endfunction

  // Cycles that a rule asks for. Near a configuration change the smaller of
  // the old and new value is taken, since the engine may still hold either.
  function automatic longint rule(int value_now, int value_before, longint earlier);
    int value;
    value = value_now;
    if (earlier < change_cycle + 64 && value_before < value) begin
      value = value_before;
    end
    return longint'(effective(value));
  endfunction

  function automatic void check_gap(string name, longint earlier, longint required);
    if (cycle - earlier < required) begin
      fail($sformatf("%s: %s violated, %0d cycles where %0d are needed", label(), name,
                     cycle - earlier, required));
    end
  endfunction

  function automatic void check_refresh_recovery();
    check_gap("tRFC", last_refresh, rule(int'(current.t_rfc), int'(previous.t_rfc), last_refresh));
  endfunction

  // Row contents of one 32-byte beat
  function automatic logic [255:0] beat_data(int bank_group, int bank, int row, int burst, int beat);
    logic [255:0] data;
    for (int element = 0; element < 16; element++) begin
      data[16*element +: 16] = row_element(RANK, bank_group, bank, row, burst, 16 * beat + element);
    end
    return data;
  endfunction

  function automatic void schedule_beat(longint when, logic [255:0] data);
    int slot;
    slot = int'(when % RING);
    if (data_scheduled[slot]) begin
      fail($sformatf("%s: read data for cycle %0d collides with earlier data", label(), when));
    end
    data_scheduled[slot] = 1'b1;
    data_at[slot] = data;
    pending++;
  endfunction

  function automatic void expect_enable(longint when);
    int slot;
    slot = int'(when % RING);
    enable_at[slot] = 2'd1;
  endfunction

  // Activate
  function automatic void do_activate(int group, int bank_in_group, int row);
    int bank;
    int oldest;
    bank = 4 * group + bank_in_group;
    if (bank_open[bank]) begin
      fail($sformatf("%s: ACT to bank group %0d bank %0d, which has row %h open", label(), group,
                     bank_in_group, open_row[bank]));
    end
    check_gap("tRP", last_precharge[bank], rule(int'(current.t_rp), int'(previous.t_rp), last_precharge[bank]));
    for (int other = 0; other < 8; other++) begin
      if (other == group) begin
        check_gap("tRRD_L", last_group_activate[other],
                  rule(int'(current.t_rrd_l), int'(previous.t_rrd_l), last_group_activate[other]));
      end else begin
        check_gap("tRRD_S", last_group_activate[other],
                  rule(int'(current.t_rrd_s), int'(previous.t_rrd_s), last_group_activate[other]));
      end
    end
    oldest = activate_slot;
    check_gap("tFAW", activate_history[oldest],
              rule(int'(current.t_faw), int'(previous.t_faw), activate_history[oldest]));
    activate_history[oldest] = cycle;
    activate_slot = (activate_slot + 1) % 4;
    bank_open[bank] = 1'b1;
    open_row[bank] = 16'(row);
    last_activate[bank] = cycle;
    last_group_activate[group] = cycle;
  endfunction

  // Follow the rows that the engine takes for this rank. A packet with a
  // bag ID above 7 at long rows is dropped at the top and never read.
  function automatic void take_rows();
    logic [63:0] packet;
    queued_row_t entry;
    for (int slot = 0; slot < 4; slot++) begin
      packet = idx_data[64*slot +: 64];
      if (packet_valid(packet) && int'(packet[28:27]) == RANK &&
          !(timing.row_bursts > 4'd4 && packet_bag(packet) >= 8)) begin
        entry.bag = packet_bag(packet);
        entry.bank = 4 * int'(packet[26:24]) + int'(packet[23:22]);
        entry.row = int'(packet[21:6]);
        entry.column = int'(packet[5:0]);
        entry.bursts = int'(timing.row_bursts);
        entry.read_mask = '0;
        entry.shared = 1'b0;
        entry.unknown = 1'b0;
        entry.counted = 1'b0;
        queued_rows.push_back(entry);
      end
    end
  endfunction

  // Offsets 0 to 2 that a same-bag READ of the last five cycles holds
  // back; 3'b111 when a READ of unknown bag lies in that span
  function automatic logic [2:0] offsets_held(int bag);
    logic [2:0] held;
    held = '0;
    foreach (read_history[index]) begin
      if (cycle - read_history[index].cycle < longint'(SEPARATION)) begin
        if (!read_history[index].known) begin
          return 3'b111;
        end
        if (read_history[index].bag == bag && read_history[index].offset < 3) begin
          held[read_history[index].offset] = 1'b1;
        end
      end
    end
    return held;
  endfunction

  // Match a READ to the row that asked for it, then check the spacing of
  // READs of one bag and offset, and where a row starts
  function automatic void match_read(int bank, int row, int burst);
    int           candidates[$];
    int           offsets[$];
    int           chosen;
    int           offset;
    bit           known;
    bit           first;
    logic [2:0]   held;
    int           expected;
    read_record_t record;

    foreach (queued_rows[index]) begin
      if (queued_rows[index].bank == bank && queued_rows[index].row == row) begin
        offset = (burst - queued_rows[index].column + 64) % 64;
        if (offset < queued_rows[index].bursts && !queued_rows[index].read_mask[offset]) begin
          candidates.push_back(index);
          offsets.push_back(offset);
        end
      end
    end
    if (candidates.size() == 0) begin
      fail($sformatf("%s: READ of bank group %0d bank %0d row %h burst %0d, which no queued row needs", label(),
                     bank / 4, bank % 4, row, burst));
      record.cycle = cycle;
      record.known = 1'b0;
      read_history.push_front(record);
      return;
    end

    // Rows that share the burst make its bag or offset uncertain
    known = 1'b1;
    foreach (candidates[index]) begin
      if (queued_rows[candidates[index]].bag != queued_rows[candidates[0]].bag || offsets[index] != offsets[0]) begin
        known = 1'b0;
      end
    end
    foreach (candidates[index]) begin
      queued_rows[candidates[index]].shared |= candidates.size() > 1;
      queued_rows[candidates[index]].unknown |= !known;
      if (queued_rows[candidates[index]].counted && (candidates.size() > 1 || !known)) begin
        count_partly_read(candidates[index], 1'b0);
      end
    end
    chosen = candidates[0];
    offset = offsets[0];
    known = known && !queued_rows[chosen].unknown;
    first = queued_rows[chosen].read_mask == '0 && !queued_rows[chosen].shared;

    record.cycle = cycle;
    record.bag = queued_rows[chosen].bag;
    record.offset = offset;
    record.known = known;
    if (known) begin
      foreach (read_history[index]) begin
        if (read_history[index].known && read_history[index].bag == record.bag &&
            read_history[index].offset == offset && cycle - read_history[index].cycle < longint'(SEPARATION)) begin
          fail($sformatf("%s: READs of bag %0d offset %0d %0d cycles apart, %0d needed", label(), record.bag, offset,
                         cycle - read_history[index].cycle, SEPARATION));
        end
      end
      held = offsets_held(record.bag);
      if (first && held != 3'b111) begin
        expected = !held[0] ? 0 : !held[1] ? 1 : 2;
        first_reads_checked++;
        if (offset != expected) begin
          fail($sformatf("%s: row %h of bag %0d starts at offset %0d, the first one free is %0d", label(), row,
                         record.bag, offset, expected));
        end
      end
    end

    queued_rows[chosen].read_mask[offset] = 1'b1;
    if (queued_rows[chosen].read_mask == 8'((1 << queued_rows[chosen].bursts) - 1)) begin
      if (queued_rows[chosen].counted) begin
        count_partly_read(chosen, 1'b0);
      end
      queued_rows.delete(chosen);
    end else if (!queued_rows[chosen].counted && !queued_rows[chosen].shared && !queued_rows[chosen].unknown) begin
      count_partly_read(chosen, 1'b1);
    end
    read_history.push_front(record);
    if (read_history.size() > 4) begin
      void'(read_history.pop_back());
    end
  endfunction

  // With one row at a time in the rank, each READ must come in the first
  // cycle that tRCD, tCCD_L, tCCD_S and the two-cycle bus allow. A refresh
  // since the ACT may hold it, so that case is left out.
  function automatic void check_prompt_read(int group, int bank);
    longint earliest;
    longint allowed;
    if (last_refresh > last_activate[bank] || cycle < change_cycle + 64) begin
      return;
    end
    earliest = last_activate[bank] + longint'(effective(int'(current.t_rcd)));
    for (int other = 0; other < 8; other++) begin
      allowed = last_group_read[other] + longint'(effective(int'(other == group ? current.t_ccd_l : current.t_ccd_s)));
      if (allowed < last_group_read[other] + 2) begin
        allowed = last_group_read[other] + 2;
      end
      if (allowed > earliest) begin
        earliest = allowed;
      end
    end
    timed_count++;
    if (cycle != earliest) begin
      fail($sformatf("%s: READ to bank group %0d bank %0d, which the rules allow from cycle %0d", label(), group,
                     bank % 4, earliest));
    end
  endfunction

  // Read a BL16 burst of the open row
  function automatic void do_read(int group, int bank_in_group, int burst);
    int  bank;
    int  latency;
    int  enable_delay;
    bank = 4 * group + bank_in_group;
    if (lone_rows && bank_open[bank]) begin
      check_prompt_read(group, bank);
    end
    if (!bank_open[bank]) begin
      fail($sformatf("%s: READ to bank group %0d bank %0d, which is precharged", label(), group,
                     bank_in_group));
    end
    check_gap("tRCD", last_activate[bank], rule(int'(current.t_rcd), int'(previous.t_rcd), last_activate[bank]));
    for (int other = 0; other < 8; other++) begin
      if (other == group) begin
        check_gap("tCCD_L", last_group_read[other],
                  rule(int'(current.t_ccd_l), int'(previous.t_ccd_l), last_group_read[other]));
      end else begin
        check_gap("tCCD_S", last_group_read[other],
                  rule(int'(current.t_ccd_s), int'(previous.t_ccd_s), last_group_read[other]));
      end
      check_gap("one READ per two cycles", last_group_read[other], 2);
    end
    if (bank_open[bank]) begin
      match_read(bank, int'(open_row[bank]), burst);
    end
    last_read[bank] = cycle;
    last_group_read[group] = cycle;

    // return both beats after the read latency
    latency = effective(int'(current.t_rl));
    enable_delay = effective(int'(current.t_rden));
    last_read_any = cycle;
    read_landing = cycle + latency + 1;
    schedule_beat(cycle + latency, beat_data(group, bank_in_group, int'(open_row[bank]), burst, 0));
    schedule_beat(cycle + latency + 1, beat_data(group, bank_in_group, int'(open_row[bank]), burst, 1));
    expect_enable(cycle + enable_delay);
    expect_enable(cycle + enable_delay + 1);
  endfunction

  // A row that has read some of its bursts keeps its bank open until it
  // has read them all. Rows that share a burst address are left out, since
  // the READs can't tell them apart. Such rows are counted by bank and row,
  // so that a PRE needs no search of the queue.
  function automatic void count_partly_read(int index, bit add);
    int key;
    key = queued_rows[index].bank * 65536 + queued_rows[index].row;
    if (add) begin
      partly_read[key] = partly_read.exists(key) ? partly_read[key] + 1 : 1;
    end else begin
      partly_read[key] = partly_read[key] - 1;
    end
    queued_rows[index].counted = add;
  endfunction

  function automatic void check_row_lock(int bank, string command);
    int key;
    key = bank * 65536 + int'(open_row[bank]);
    if (!partly_read.exists(key) || partly_read[key] == 0) begin
      return;
    end
    foreach (queued_rows[index]) begin
      if (queued_rows[index].bank == bank && queued_rows[index].row == int'(open_row[bank]) &&
          queued_rows[index].read_mask != '0 && !queued_rows[index].shared && !queued_rows[index].unknown) begin
        fail($sformatf("%s: %s closes bank group %0d bank %0d with row %h of bag %0d read in %0d of %0d bursts",
                       label(), command, bank / 4, bank % 4, open_row[bank], queued_rows[index].bag,
                       $countones(queued_rows[index].read_mask), queued_rows[index].bursts));
      end
    end
  endfunction

  function automatic void check_precharge_bank(int bank, string command);
    if (bank_open[bank]) begin
      check_gap("tRAS", last_activate[bank], rule(int'(current.t_ras), int'(previous.t_ras), last_activate[bank]));
      check_gap("tRTP", last_read[bank], rule(int'(current.t_rtp), int'(previous.t_rtp), last_read[bank]));
      if (core_reset_n) begin
        check_row_lock(bank, command);
      end
    end
    bank_open[bank] = 1'b0;
    last_precharge[bank] = cycle;
  endfunction

  // REFab waits until the last READ's second beat is due, tRL + 1 cycles
  // after that READ. Where nothing else holds refresh back (exact_refresh)
  // and PREab went just before, REFab comes exactly at the later of that
  // cycle and tRP after the PREab.
  function automatic void check_refresh_after_read();
    longint precharged;
    longint earliest;
    if (cycle < read_landing) begin
      fail($sformatf("%s: REFab %0d cycles after the READ in cycle %0d, tRL + 1 is %0d", label(),
                     cycle - last_read_any, last_read_any, read_landing - last_read_any));
    end
    if (!exact_refresh || last_code != CODE_PREA) begin
      return;
    end
    precharged = NEVER;
    for (int bank = 0; bank < 32; bank++) begin
      if (last_precharge[bank] > precharged) begin
        precharged = last_precharge[bank];
      end
    end
    precharged += longint'(effective(int'(current.t_rp)));
    earliest = read_landing > precharged ? read_landing : precharged;
    if (cycle != earliest) begin
      fail($sformatf("%s: REFab in cycle %0d, expected in cycle %0d (tRP after PREab %0d, tRL + 1 after the last READ %0d)",
                     label(), cycle, earliest, precharged, read_landing));
    end
    if (read_landing > precharged) begin
      read_decided_count++;
    end else begin
      precharge_decided_count++;
    end
  endfunction

  // Refresh, all banks
  function automatic void do_refresh();
    for (int bank = 0; bank < 32; bank++) begin
      if (bank_open[bank]) begin
        fail($sformatf("%s: REFab with bank group %0d bank %0d open", label(), bank / 4, bank % 4));
      end
      check_gap("tRP before REFab", last_precharge[bank],
                rule(int'(current.t_rp), int'(previous.t_rp), last_precharge[bank]));
    end
    last_refresh = cycle;
    refresh_count++;
    if (interval_changed) begin
      interval_changed = 1'b0;
      refresh_phase = 0;
    end
    if (!refresh_armed) begin
      refresh_armed = 1'b1;
      refresh_epoch = cycle + longint'(POST_RESET_WAIT);
      refresh_phase = 0;
      owed = 0;
    end else if (owed > -4) begin
      owed--;
    end
  endfunction

  function automatic int unsigned count_open_banks();
    int unsigned count;
    count = 0;
    for (int bank = 0; bank < 32; bank++) begin
      count += int'(bank_open[bank]);
    end
    return count;
  endfunction

  // Decode and check one core cycle of the command bus
  function automatic void decode_command();
    logic [4:0] code;
    int         group;
    int         bank_in_group;

    if (!cs_p2 || !cs_p3 || address_p2 != '0 || address_p3 != '0) begin
      fail($sformatf("%s: phases 2 and 3 must carry a deselect (cs %b%b, CA %h %h)", label(), cs_p2,
                     cs_p3, address_p2, address_p3));
    end
    if (!cs_p1) begin
      fail($sformatf("%s: CS_n low on phase 1", label()));
    end
    refresh_now = 1'b0;
    if (cs_p0) begin
      if (address_p0 != '0 || address_p1 != '0) begin
        fail($sformatf("%s: deselect with CA %h %h", label(), address_p0, address_p1));
      end
      return;
    end

    command_count++;
    code = address_p0[4:0];
    group = int'(address_p0[9:7]);
    bank_in_group = int'(address_p0[6:5]);

    // every command waits for the refresh to end
    check_refresh_recovery();
    if (!core_reset_n && cycle >= reset_fall + DFI_RESET_LATENCY) begin
      fail($sformatf("%s: command %b while the core is in reset", label(), code));
    end

    // the first commands after a reset are PREab, then REFab
    if (reset_seen && core_reset_n) begin
      commands_since_reset++;
      if (commands_since_reset == 1) begin
        if (code != CODE_PREA) begin
          fail($sformatf("%s: first command after the reset is %b, not PREab", label(), code));
        end
        if (cycle - reset_rise < POST_RESET_WAIT) begin
          fail($sformatf("%s: PREab %0d cycles after the reset, before the %0d-cycle wait", label(),
                         cycle - reset_rise, POST_RESET_WAIT));
        end
      end else if (commands_since_reset == 2 && code != CODE_REF) begin
        fail($sformatf("%s: second command after the reset is %b, not REFab", label(), code));
      end
    end

    case (code)
      CODE_ACT: begin
        if (address_p1[13:12] != 2'b00) begin
          fail($sformatf("%s: ACT with R[17:16] set", label()));
        end
        do_activate(group, bank_in_group, int'({address_p1[11:0], address_p0[13:10]}));
      end
      CODE_READ: begin
        if (address_p0[13:10] != '0 || address_p1[13:6] != '0) begin
          fail($sformatf("%s: READ with reserved CA bits set (%h %h)", label(), address_p0, address_p1));
        end
        do_read(group, bank_in_group, int'(address_p1[5:0]));
      end
      CODE_PRE: begin
        if (address_p0[13:10] != '0 || address_p1 != '0) begin
          fail($sformatf("%s: PREpb with reserved CA bits set (%h %h)", label(), address_p0, address_p1));
        end
        check_precharge_bank(4 * group + bank_in_group, "PREpb");
      end
      CODE_PREA: begin
        if (address_p0[13:5] != '0 || address_p1 != '0) begin
          fail($sformatf("%s: PREab with reserved CA bits set (%h %h)", label(), address_p0, address_p1));
        end
        for (int bank = 0; bank < 32; bank++) begin
          check_precharge_bank(bank, "PREab");
        end
      end
      CODE_REF: begin
        if (address_p0[13:5] != '0 || address_p1 != '0) begin
          fail($sformatf("%s: REFab with reserved CA bits set (%h %h)", label(), address_p0, address_p1));
        end
        check_refresh_after_read();
        do_refresh();
        refresh_now = 1'b1;
      end
      default: begin
        fail($sformatf("%s: unknown command code %b", label(), code));
      end
    endcase
    last_code = code;
  endfunction

  // Count refreshes owed since the first REFab after a reset
  function automatic void account_refresh();
    int interval;
    if (!refresh_armed || cycle < refresh_epoch) begin
      return;
    end
    interval = effective(int'(current.t_refi));
    if (cycle < change_cycle + 64 && int'(previous.t_refi) > interval) begin
      interval = int'(previous.t_refi);
    end
    if (interval_changed && interval_before > interval) begin
      interval = interval_before;
    end
    refresh_phase++;
    if (refresh_phase >= interval) begin
      refresh_phase = 0;
      owed++;
      if (owed > owed_peak) begin
        owed_peak = owed;
      end
      if (owed > 4) begin
        fail($sformatf("%s: %0d refreshes owed, more than four", label(), owed));
      end
    end
  endfunction

  // Check rddata_en against the READs issued
  function automatic void check_read_enable();
    int   slot;
    logic expected;
    slot = int'(cycle % RING);
    if (rddata_en_p0 != rddata_en_p1 || rddata_en_p0 != rddata_en_p2 || rddata_en_p0 != rddata_en_p3) begin
      fail($sformatf("%s: rddata_en differs between phases (%b%b%b%b)", label(), rddata_en_p3,
                     rddata_en_p2, rddata_en_p1, rddata_en_p0));
    end
    if (enable_at[slot] != 2'd2 && cycle >= reset_fall + DFI_RESET_LATENCY) begin
      expected = enable_at[slot] == 2'd1;
      if (rddata_en_p0 !== expected) begin
        fail($sformatf("%s: rddata_en is %b, READs ask for %b", label(), rddata_en_p0, expected));
      end
    end
    enable_at[slot] = 2'd0;
  endfunction

  // Drive the read data of the next cycle
  function automatic void drive_read_data();
    int           slot;
    logic [255:0] data;
    logic         valid;

    slot = int'((cycle + 1) % RING);
    valid = data_scheduled[slot];
    if (valid) begin
      data = data_at[slot];
      data_scheduled[slot] = 1'b0;
      pending--;
      delivered_count++;
    end else begin
      for (int word = 0; word < 8; word++) begin
        random_state = random_step(random_state);
        data[32*word +: 32] = random_output(random_state);
      end
      if (inject_beat) begin
        if (pending != 0) begin
          fail($sformatf("%s: the bench injected a beat with READs outstanding", label()));
        end
        valid = 1'b1;
      end
    end
    rddata_w0 <= data[63:0];
    rddata_w1 <= data[127:64];
    rddata_w2 <= data[191:128];
    rddata_w3 <= data[255:192];
    rddata_valid_w0 <= valid;
    rddata_valid_w1 <= valid;
    rddata_valid_w2 <= valid;
    rddata_valid_w3 <= valid;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (random_state == 0) begin
      random_state = seed_state(seed, 64'(100 + RANK));
    end

    // follow configuration changes. The engine counts out the interval it
    // has begun before it takes a new tREFI, so the old interval holds
    // until its next REFab.
    if (timing != current) begin
      if (checking && timing.t_refi != current.t_refi) begin
        interval_before = interval_changed && interval_before > effective(int'(current.t_refi)) ?
                          interval_before : effective(int'(current.t_refi));
        interval_changed = 1'b1;
      end
      previous = checking ? current : timing;
      current = timing;
      change_cycle = cycle;
    end

    // follow the core reset pin
    if (!core_reset_n && (reset_fall < reset_rise || reset_fall == NEVER)) begin
      reset_fall = cycle;
      refresh_armed = 1'b0;
    end
    if (core_reset_n && reset_fall > reset_rise) begin
      reset_rise = cycle;
      reset_seen = checking;
      commands_since_reset = 0;
      queued_rows.delete();
      partly_read.delete();
      read_history.delete();
    end
    if (!core_reset_n && cycle == reset_fall + DFI_RESET_LATENCY) begin
      for (int slot = 0; slot < RING; slot++) begin
        if (enable_at[slot] == 2'd1) begin
          enable_at[slot] = 2'd2;
        end
      end
    end

    if (checking) begin
      if (core_reset_n && idx_valid && idx_ready) begin
        take_rows();
      end
      decode_command();
      check_read_enable();
      account_refresh();
    end else begin
      refresh_now = 1'b0;
      for (int slot = 0; slot < RING; slot++) begin
        enable_at[slot] = 2'd0;
      end
    end

    // publish what this edge saw
    refresh_issued <= refresh_now;
    read_decided <= read_decided_count;
    precharge_decided <= precharge_decided_count;
    beats_pending <= pending;
    beats_delivered <= delivered_count;
    refreshes <= refresh_count;
    refresh_owed_peak <= owed_peak;
    commands <= command_count;
    starts_checked <= first_reads_checked;
    reads_timed <= timed_count;
    open_banks <= count_open_banks();

    drive_read_data();
  end

endmodule
