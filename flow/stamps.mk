# CONTENT STAMPS
# A stage depends on a stamp of each source file, and a stamp is rewritten
# only when the file's checksum changes. A fresh checkout or a touched file
# then reruns nothing, while an edited one reruns the stages after it.
STAMP_DIR := build/stamps
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .sum,$(1)))

# The sign-off steps run side by side and each checks the same stamps, so
# each writes its checksum to a file of its own (the shell's process id) and
# a changed stamp is replaced in one rename.
$(STAMP_DIR)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi

.PHONY: FORCE
FORCE:
