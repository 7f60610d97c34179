module zs_shader_model
  import junedar_zs_pkg::*;
  import zs_bench_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ctrl_rst_n,
  input  logic           accepted,
  input  rast_transfer_t accepted_transfer,
  input  logic           pass_valid,
  input  logic [2:0]     pass_tag,
  output logic           late_valid,
  input  logic           late_ready,
  output logic [2:0]     late_tag,
  output logic [15:0]    late_coverage,
  output logic [383:0]   late_depth,
  output logic           zread_valid,
  input  logic           zread_ready,
  output logic [2:0]     zread_tag,
  output logic [1:0]     zread_sample,
  input  logic           zret_valid,
  input  logic [2:0]     zret_tag,
  input  logic [1:0]     zret_sample
);

  typedef struct {
    rast_transfer_t transfer;
    longint         read_time;
    longint         late_time;
    int             reads_sent;
    logic [3:0]     outstanding;     // samples read whose return has not come back
  } job_t;

  job_t   jobs [$];
  longint cycle;
  bit     late_busy;
  bit     zread_busy;
  bit     probe_in_reset;
  bit     probe_in_control_reset;
  bit     hold_reads;          // send no depth read while set
  bit     hold_lates;          // send no late test while set
  int     late_sent;
  int     zread_sent;
  int     zread_returned;
  int     slot_users [8];      // reservations of a tag not yet written back
  longint slot_free_at [8];

  initial begin
    late_valid = 0;
    late_tag = 0;
    late_coverage = 0;
    late_depth = 0;
    zread_valid = 0;
    zread_tag = 0;
    zread_sample = 0;
    cycle = 0;
    late_busy = 0;
    zread_busy = 0;
    probe_in_reset = 0;
    probe_in_control_reset = 0;
    hold_reads = 0;
    hold_lates = 0;
    late_sent = 0;
    zread_sent = 0;
    zread_returned = 0;
    for (int t = 0; t < 8; t++) begin
      slot_users[t] = 0;
      slot_free_at[t] = 0;
    end
  end

  // A reservation owns its slot once every older reservation of its tag has written back. One behind an open
  // slot of its tag waits in the input register, and the shader leaves it alone.
  function bit owns_slot(int i);
    int t;
    int queued;
    t = jobs[i].transfer.tag;
    queued = 0;
    foreach (jobs[j]) begin
      if (jobs[j].transfer.tag == t) begin
        if (j < i)
          return 0;
        queued++;
      end
    end
    return slot_users[t] == queued && cycle >= slot_free_at[t];
  endfunction

  function int first_job(logic [2:0] tag);
    foreach (jobs[i])
      if (jobs[i].transfer.tag == tag)
        return i;
    return -1;
  endfunction

  function logic [1:0] next_sample(int i);
    return jobs[i].transfer.zread_samples[2 * jobs[i].reads_sent +: 2];
  endfunction

  function int pending();
    return jobs.size();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      jobs.delete();
      late_busy = 0;
      zread_busy = 0;
      late_valid <= probe_in_reset;
      zread_valid <= probe_in_reset;
      late_coverage <= 16'h0;
      for (int t = 0; t < 8; t++)
        slot_users[t] = 0;
    end else begin
      if (pass_valid === 1'b1 && slot_users[pass_tag] != 0) begin
        slot_users[pass_tag]--;
        slot_free_at[pass_tag] = cycle + 4;
      end

      // RETURNS, MATCHED BY TAG AND SAMPLE
      if (zret_valid === 1'b1) begin
        int i;
        i = first_job(zret_tag);
        if (i >= 0 && jobs[i].outstanding[zret_sample]) begin
          jobs[i].outstanding[zret_sample] = 0;
          zread_returned++;
        end
      end

      // HANDSHAKES
      if (zread_valid && zread_ready && zread_busy) begin
        int i;
        zread_busy = 0;
        zread_sent++;
        i = first_job(zread_tag);
        if (i >= 0) begin
          jobs[i].outstanding[zread_sample] = 1;
          jobs[i].reads_sent++;
          if (jobs[i].reads_sent == int'(jobs[i].transfer.zread_count))
            jobs[i].late_time = cycle + jobs[i].transfer.late_delay;
        end
      end
      if (late_valid && late_ready && late_busy) begin
        int i;
        late_busy = 0;
        late_sent++;
        i = first_job(late_tag);
        if (i >= 0)
          jobs.delete(i);
      end

      // NEW RESERVATIONS
      if (accepted && accepted_transfer.kind == KIND_LATE) begin
        job_t job;
        job.transfer = accepted_transfer;
        if (!accepted_transfer.zread)
          job.transfer.zread_count = 0;
        job.read_time = cycle + accepted_transfer.zread_delay;
        job.late_time = cycle + accepted_transfer.late_delay;
        job.reads_sent = 0;
        job.outstanding = 0;
        jobs.push_back(job);
        slot_users[accepted_transfer.tag]++;
      end

      // DEPTH READS, EARLIEST DUE FIRST, BACK TO BACK; A SAMPLE IS READ AGAIN ONLY AFTER ITS RETURN
      if (!zread_busy) begin
        int     pick;
        longint due;
        pick = -1;
        due = 0;
        foreach (jobs[i])
          if (jobs[i].reads_sent < int'(jobs[i].transfer.zread_count) && jobs[i].read_time <= cycle && owns_slot(i)
              && !jobs[i].outstanding[next_sample(i)] && !hold_reads && (pick < 0 || jobs[i].read_time < due)) begin
            pick = i;
            due = jobs[i].read_time;
          end
        if (pick >= 0) begin
          zread_busy = 1;
          zread_valid <= 1;
          zread_tag <= jobs[pick].transfer.tag;
          zread_sample <= next_sample(pick);
        end else begin
          zread_valid <= 0;
        end
      end

      // LATE TESTS, EARLIEST DUE FIRST, AFTER EVERY READ (AND ITS RETURN WHEN ASKED)
      if (!late_busy) begin
        int     pick;
        longint due;
        pick = -1;
        due = 0;
        foreach (jobs[i])
          if (jobs[i].reads_sent == int'(jobs[i].transfer.zread_count)
              && (!jobs[i].transfer.wait_returns || jobs[i].outstanding == 0)
              && jobs[i].late_time <= cycle && owns_slot(i) && !hold_lates
              && (pick < 0 || jobs[i].late_time < due)) begin
            pick = i;
            due = jobs[i].late_time;
          end
        if (pick >= 0) begin
          late_busy = 1;
          late_valid <= 1;
          late_tag <= jobs[pick].transfer.tag;
          late_coverage <= jobs[pick].transfer.late_coverage;
          late_depth <= jobs[pick].transfer.late_depth;
        end else begin
          late_valid <= !ctrl_rst_n && probe_in_control_reset;
          late_coverage <= 16'h0;
        end
      end
    end
  end

endmodule
