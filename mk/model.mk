MODEL_BUILD := build/model
MODEL_CHECK := sh model/murphi/check_model.sh
MODEL_COPIES := model/murphi/merger_copies.m
MODEL_PIPELINE := model/murphi/merger_pipeline.m
MODEL_WINDOW := 'invariant "the window is set by good copies alone" failed'
MODEL_LOST := 'invariant "no set is lost and no bit is set without a good end" failed'

# murphi models of the merger, then the seeded faults that each must catch
.PHONY: model
model:
	$(MODEL_CHECK) $(MODEL_COPIES) $(MODEL_BUILD)
	$(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD)
	$(MODEL_CHECK) $(MODEL_COPIES) $(MODEL_BUILD) 1 $(MODEL_WINDOW)
	$(MODEL_CHECK) $(MODEL_COPIES) $(MODEL_BUILD) 2 $(MODEL_WINDOW)
	$(MODEL_CHECK) $(MODEL_COPIES) $(MODEL_BUILD) 3 $(MODEL_WINDOW)
	$(MODEL_CHECK) $(MODEL_COPIES) $(MODEL_BUILD) 4 'a slot end reaches a radio copy that is not forwarding'
	$(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD) 1 'a second good copy ends good'
	$(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD) 2 'a second good copy ends good'
	$(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD) 3 $(MODEL_LOST)
	$(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD) 4 $(MODEL_LOST)
	$(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD) 5 $(MODEL_LOST)
	$(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD) 6 'a request waits for the bitmap port too long'
