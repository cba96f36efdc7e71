// Appleby-INA scoreboard

package ina_scoreboard_pkg;

  import ina_ref_pkg::*;

  // Keeps one reference model for each outcome of the crossings that the
  // observations so far allow. A register request reaches the pipe at an
  // edge that the bench cannot see, so each pass that the request could
  // change splits the models into "applied before this pass" and "not yet".
  // Every disposition and register read then removes the models it refutes.
  class ina_scoreboard;

    ina_ref    models [$];
    bit [31:0] register_mask [JOBS];
    int        next_id;
    int        limit;
    int        most_models;
    string     reason;

    function new(int elements);
      ina_ref first = new(elements);
      models.push_back(first);
      foreach (register_mask[j])
        register_mask[j] = '0;
      next_id = 1;
      limit = 1000;
      most_models = 1;
      reason = "";
    endfunction

    function ina_ref first();
      return models[0];
    endfunction

    function int open_outcomes();
      return models.size();
    endfunction

    function void post(request_t request);
      foreach (models[m])
        models[m].pending.push_back(request);
    endfunction

    // Register side accepted a slot command
    function void request_command(slot_op_t op, int slot, bit [7:0] pass);
      request_t request;
      request.id = next_id++;
      request.kind = REQUEST_COMMAND;
      request.op = op;
      request.target = slot;
      request.value = {24'd0, pass};
      request.optional = 1'b0;
      post(request);
    endfunction

    // Register side accepted a mask write
    function void request_mask(int job, bit [31:0] value);
      request_t request;
      register_mask[job] = value;
      request.id = next_id++;
      request.kind = REQUEST_MASK;
      request.op = OP_READ;
      request.target = job;
      request.value = value;
      request.optional = 1'b0;
      post(request);
    endfunction

    // CMD_BUSY was read low: the command has executed in every model
    function void confirm_commands();
      foreach (models[m]) begin
        for (int i = 0; i < models[m].pending.size(); i++)
          if (models[m].pending[i].kind == REQUEST_COMMAND && !models[m].pending[i].optional) begin
            void'(models[m].apply(models[m].pending[i].id));
            i--;
          end
        models[m].executed.delete();
      end
      merge();
    endfunction

    // CFG_PENDING was read low: every mask write has reached the pipe
    function void confirm_masks();
      foreach (models[m]) begin
        for (int i = models[m].pending.size() - 1; i >= 0; i--)
          if (i < models[m].pending.size())
            if (models[m].pending[i].kind == REQUEST_MASK && !models[m].pending[i].optional)
              void'(models[m].apply(models[m].pending[i].id));
      end
      merge();
    endfunction

    // A register reset drops what was not yet sent. What was in flight may
    // still arrive, so those requests become optional until settled.
    function void fabric_reset();
      foreach (register_mask[j])
        register_mask[j] = '0;
      foreach (models[m]) begin
        foreach (models[m].pending[i])
          models[m].pending[i].optional = 1'b1;
        models[m].executed.delete();
        models[m].read_bitmap = '0;
        models[m].read_counter = '0;
      end
    endfunction

    // Requests left over from a register reset have arrived or never will.
    // Each model splits into every choice of those that arrived.
    function void settle_optional();
      ina_ref next [$];
      foreach (models[m]) begin
        ina_ref model = models[m];
        int     optional [$];
        foreach (model.pending[i])
          if (model.pending[i].optional)
            optional.push_back(model.pending[i].id);
        for (int subset = (1 << optional.size()) - 1; subset >= 0; subset--) begin
          ina_ref branch;
          bit     valid;
          branch = (subset == 0) ? model : model.clone();
          valid = 1'b1;
          foreach (optional[k])
            if (subset[k] && valid)
              valid = branch.apply(optional[k]);
          for (int i = branch.pending.size() - 1; i >= 0; i--)
            if (branch.pending[i].optional)
              branch.pending.delete(i);
          branch.executed.delete();
          if (valid)
            next.push_back(branch);
        end
      end
      models = next;
      merge();
    endfunction

    // A command still open at a pipe reset may have executed before it, even
    // with no pass in between to show it. One that executed may run again
    // after the reset, because its request can still be high then.
    function void pipe_reset();
      ina_ref next [$];
      foreach (models[m]) begin
        ina_ref variants [$];
        variants.push_back(models[m]);
        if (has_pending_command(models[m])) begin
          ina_ref ran = models[m].clone();
          for (int i = 0; i < ran.pending.size(); i++)
            if (ran.pending[i].kind == REQUEST_COMMAND && !ran.pending[i].optional) begin
              void'(ran.apply(ran.pending[i].id));
              i--;
            end
          variants.push_back(ran);
        end
        foreach (variants[v]) begin
          ina_ref model = variants[v];
          model.reset_pipe(register_mask);
          if (model.executed.size() != 0) begin
            ina_ref again = model.clone();
            for (int i = again.executed.size() - 1; i >= 0; i--)
              again.pending.push_front(again.executed[i]);
            again.executed.delete();
            next.push_back(again);
          end
          model.executed.delete();
          next.push_back(model);
        end
      end
      models = next;
      merge();
    endfunction

    function bit has_pending_command(ina_ref model);
      foreach (model.pending[i])
        if (model.pending[i].kind == REQUEST_COMMAND && !model.pending[i].optional)
          return 1'b1;
      return 1'b0;
    endfunction

    // Take one pass in every model, splitting on the requests it meets
    function bit take(bit [23:0] hdr, slice_t slice);
      ina_ref next [$];
      foreach (models[m]) begin
        ina_ref model = models[m];
        int     relevant [$];
        foreach (model.pending[i])
          if (model.relevant(model.pending[i], hdr))
            relevant.push_back(model.pending[i].id);
        if (relevant.size() > 6) begin
          reason = $sformatf("%0d register requests open against one pass", relevant.size());
          return 1'b0;
        end
        for (int subset = (1 << relevant.size()) - 1; subset >= 0; subset--) begin
          ina_ref branch;
          bit     valid;
          branch = (subset == 0) ? model : model.clone();
          valid = 1'b1;
          foreach (relevant[k])
            if (subset[k] && valid)
              valid = branch.apply(relevant[k]);
          if (valid)
            next.push_back(branch);
        end
      end
      models = next;
      foreach (models[m])
        models[m].inflight.push_back(models[m].take(hdr, slice));
      if (models.size() > most_models)
        most_models = models.size();
      if (models.size() > limit) begin
        reason = $sformatf("%0d open outcomes, the test leaves too much undecided", models.size());
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Check a disposition against every model and keep those that agree
    function bit observe(disp_t disp, slice_t out, int width);
      ina_ref   next [$];
      outcome_t expected;
      slice_t   keep;
      keep = '0;
      for (int b = 0; b < width; b++)
        keep[b] = 1'b1;
      expected = models[0].inflight[0];
      foreach (models[m]) begin
        outcome_t outcome = models[m].inflight.pop_front();
        if (outcome.disp == disp && (outcome.out & keep) == (out & keep))
          next.push_back(models[m]);
      end
      if (next.size() == 0) begin
        reason = describe(expected, disp, out, width);
        return 1'b0;
      end
      models = next;
      return 1'b1;
    endfunction

    function string describe(outcome_t expected, disp_t disp, slice_t out, int width);
      string text;
      text = $sformatf("disposition %0d, expected %0d", disp, expected.disp);
      if (models.size() > 1)
        text = {text, $sformatf(" (first of %0d open outcomes)", models.size())};
      for (int e = 0; e < width / 32; e++)
        if (expected.out[32*e +: 32] != out[32*e +: 32]) begin
          text = {text, $sformatf(", element %0d is %08h, expected %08h", e, out[32*e +: 32], expected.out[32*e +: 32])};
          break;
        end
      return text;
    endfunction

    function bit check_read_bitmap(bit [31:0] value);
      ina_ref next [$];
      foreach (models[m])
        if (models[m].read_bitmap == value)
          next.push_back(models[m]);
      if (next.size() == 0) begin
        reason = $sformatf("SLOT_BITMAP %08h, expected %08h", value, models[0].read_bitmap);
        return 1'b0;
      end
      models = next;
      merge();
      return 1'b1;
    endfunction

    function bit check_read_counter(bit [7:0] value);
      ina_ref next [$];
      foreach (models[m])
        if (models[m].read_counter == value)
          next.push_back(models[m]);
      if (next.size() == 0) begin
        reason = $sformatf("SLOT_PASS %02h, expected %02h", value, models[0].read_counter);
        return 1'b0;
      end
      models = next;
      merge();
      return 1'b1;
    endfunction

    // Drop models that can no longer be told apart
    function void merge();
      ina_ref next [$];
      if (models.size() < 2)
        return;
      foreach (models[m]) begin
        bit seen = 1'b0;
        foreach (next[n])
          if (!seen && next[n].same_as(models[m]))
            seen = 1'b1;
        if (!seen)
          next.push_back(models[m]);
      end
      models = next;
    endfunction

  endclass

endpackage
