# Murphi models of the buffer manager pipeline and the credit protocol (run by hand, not in CI)

MODEL_BUILD ?= build/model
MODEL_RUN := model/run_model.sh $(MODEL_BUILD)

MODEL_FOUR_CELLS := 's/  CELLS: 6;/  CELLS: 4;/' 's/  CELLS_PER_BANK: 3;/  CELLS_PER_BANK: 2;/'
MODEL_TWO_CELL_PACKETS := 's/  TWO_CELL_PACKETS: false;/  TWO_CELL_PACKETS: true;/'

.PHONY: model

# Each mutant breaks one rule of the design and must be caught with the
# message given, so that every check is seen to fail.
model:
	$(MODEL_RUN) pipeline model/pipeline.m clean
	$(MODEL_RUN) pipeline_packets model/pipeline.m clean $(MODEL_FOUR_CELLS) $(MODEL_TWO_CELL_PACKETS)
	$(MODEL_RUN) credit model/credit.m clean
	$(MODEL_RUN) mutant_head_bypass model/pipeline.m "every cell on exactly one list" \
	    's/  HEAD_BYPASS_SOURCES: 3;/  HEAD_BYPASS_SOURCES: 2;/'
	$(MODEL_RUN) mutant_tail_bypass model/pipeline.m "every cell on exactly one list" \
	    's/      if tail_bypass.queue = enqueue.queue then/      if false then/'
	$(MODEL_RUN) mutant_stalled_tail model/pipeline.m "cells stuck under fair inputs" \
	    's/      next_enqueue.tail := tail;/      next_enqueue.tail := enqueue.tail;/'
	$(MODEL_RUN) mutant_push_at_d4 model/pipeline.m "sentinel pushed before its own read" \
	    's/^        issue_push(sentinel);$$//' \
	    's/^      new_entry.queue := q;$$/      new_entry.queue := q;\n      issue_push(d4.head);/'
	$(MODEL_RUN) mutant_push_never_lands model/pipeline.m "cells stuck under fair inputs" \
	    's/    if push_waiting\[i\] & !busy\[i\] then/    if false then/'
	$(MODEL_RUN) mutant_skip_overwritten model/pipeline.m "cell passed out of packet boundary" \
	    $(MODEL_FOUR_CELLS) $(MODEL_TWO_CELL_PACKETS) \
	    's/      skip\[j\] := skip\[j\] | open\[j\];/      skip[j] := open[j];/'
	$(MODEL_RUN) mutant_session_zero model/credit.m "frame taken without credit" \
	    's/  SKIP_SESSION_ZERO: true;/  SKIP_SESSION_ZERO: false;/'
	$(MODEL_RUN) mutant_foreign_session model/credit.m "credit lost for good" \
	    's/^      leave_up();$$/      limit[message.destination] := limit[message.destination];/'
	$(MODEL_RUN) mutant_no_quiet_time model/credit.m "count frame behind the frames received" \
	    's/^    if quiet then$$/    if true then/'
	$(MODEL_RUN) mutant_no_count_frames model/credit.m "credit lost for good" \
	    's/  COUNT_FRAMES: true;/  COUNT_FRAMES: false;/'
	$(MODEL_RUN) mutant_short_reservation model/credit.m "frame taken without credit" \
	    's/    link_state = UP & level(d) > picked\[d\] + taking\[d\] &/    link_state = UP \& level(d) > picked[d] \&/'
	$(MODEL_RUN) mutant_room_ignores_held model/credit.m "fabric buffer overflow" \
	    's/  return wrap(received\[d\] + ROOM - held\[d\]);/  return wrap(received[d] + ROOM);/'
