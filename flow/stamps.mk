# CONTENT STAMPS
# A stage depends on a stamp of each source file, and a stamp is rewritten
# only when the file's checksum changes. A fresh checkout or a touched file
# then reruns nothing, while an edited one reruns the stages after it.
STAMP_DIR := build/stamps
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .sum,$(1)))

$(STAMP_DIR)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:
