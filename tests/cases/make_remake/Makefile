# ============================================================================
# tests/cases/make_remake/Makefile : the flow's checksum rules in small
# ============================================================================
#
# Two levels as in the flow: level u's placement needs a view made from
# level t's clock tree stage, and every stage depends on checksums of its
# sources, rewritten only when a source's content changes. A goal naming
# t's placement before u's must remake nothing once all is built.
#
# FORM=pattern names the per-level checksum with % in a pattern rule, the
# form that GNU make 4.4.1 remakes; FORM=expanded names it by second
# expansion, as the flow's Makefile does. Run by check-make-stamps.

B    ?= build
FORM ?= expanded

.SECONDEXPANSION:
.SECONDARY:

$(B)/s/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.tmp; if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv -f $@.tmp $@; fi

.PHONY: FORCE goal
FORCE:

ifeq ($(FORM),pattern)
level_sum := $(B)/s/%.sdc.md5
else
level_sum := $$(B)/s/$$*.sdc.md5
endif

t_VIEW :=
u_VIEW := $(B)/t/view

$(B)/%/place: $(B)/s/src.md5 $(level_sum) $$($$*_VIEW)
	@mkdir -p $(@D)
	@echo "remade $*/place"; touch $@

$(B)/%/cts $(B)/%/cts.txt: $(B)/%/place $(B)/s/src.md5 $(level_sum)
	@echo "remade $*/cts"; touch $(B)/$*/cts $(B)/$*/cts.txt

$(B)/t/view: $(B)/t/cts
	@echo "remade t/view"; touch $@

goal: $(B)/t/place $(B)/u/place
