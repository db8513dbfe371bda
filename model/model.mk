# Protocol models (make model, outside CI)

MODEL_BUILD ?= build/model
MODEL_CHECK = @MODEL_BUILD=$(MODEL_BUILD) model/check_model.sh

RING_MODEL = model/ring_crossing.m
DISPATCH_MODEL = model/dispatch_flush.m

# Fault runs print their traces in the tags seen at the ports.
PORT_TAGS = s/^  CANONICAL : true;/  CANONICAL : false;/

.PHONY: model model-ring model-dispatch

model: model-ring model-dispatch

# The design first, then its variants: a design choice or assumption changed,
# then seeded faults. Each variant passes or fails with its own message, as
# listed.
model-ring:
	$(MODEL_CHECK) $(RING_MODEL) ring_crossing pass
	$(MODEL_CHECK) $(RING_MODEL) ring_slow_clk \
	  "access after its request was answered or cancelled" \
	  "s/^  RING_EVERY : 3;/  RING_EVERY : 2;/"
	$(MODEL_CHECK) $(RING_MODEL) ring_stopped_clk \
	  "the crossing does not return to rest" \
	  "s/^  RING_EVERY : 3;/  RING_EVERY : 0;/; s/^  STRICT_CANCEL : true;/  STRICT_CANCEL : false;/"
	$(MODEL_CHECK) $(RING_MODEL) ring_core_keeps_access pass \
	  "s/^  FAULT : 0;/  FAULT : 2;/"
	$(MODEL_CHECK) $(RING_MODEL) ring_req_before_rest \
	  "ack seen but the response word is not held" \
	  "s/^  FAULT : 0;/  FAULT : 1;/; s/^  FRAME_GAP : 5;/  FRAME_GAP : 0;/"
	$(MODEL_CHECK) $(RING_MODEL) ring_waits_on_core_reset \
	  "the crossing does not return to rest" \
	  "s/^  FAULT : 0;/  FAULT : 3;/"
	$(MODEL_CHECK) $(RING_MODEL) ring_no_rest_after_reset \
	  "access after its request was answered or cancelled" \
	  "s/^  FAULT : 0;/  FAULT : 4;/"
	$(MODEL_CHECK) $(RING_MODEL) ring_no_rest_after_core_reset \
	  "stale req taken as a new access after a core reset" \
	  "s/^  FAULT : 0;/  FAULT : 6;/"
	$(MODEL_CHECK) $(RING_MODEL) ring_no_plain_flops \
	  "status ok for a request taken during core reset" \
	  "s/^  FAULT : 0;/  FAULT : 5;/"

model-dispatch:
	$(MODEL_CHECK) $(DISPATCH_MODEL) dispatch_flush pass
	$(MODEL_CHECK) $(DISPATCH_MODEL) dispatch_unsent_survive \
	  "discarded group on the rename port after its flush" \
	  "s/^  FAULT : 0;/  FAULT : 1;/; $(PORT_TAGS)"
	$(MODEL_CHECK) $(DISPATCH_MODEL) dispatch_flush_over_commit \
	  "tail behind the head" \
	  "s/^  FAULT : 0;/  FAULT : 2;/; $(PORT_TAGS)"
	$(MODEL_CHECK) $(DISPATCH_MODEL) dispatch_late_credit \
	  "more groups at rename than credits" \
	  "s/^  FAULT : 0;/  FAULT : 3;/; $(PORT_TAGS)"
	$(MODEL_CHECK) $(DISPATCH_MODEL) dispatch_no_wrap_bit \
	  "rename and the table disagree on the group on the port" \
	  "s/^  FAULT : 0;/  FAULT : 4;/; $(PORT_TAGS)"
