# THE 133 MHZ GRADE
# Release 1.4's function, cycle for cycle at the ports, closed at 7.5 ns as a layout of its own on the
# same outline and pins. Its sources are release 1.4's patched sources with the bench additions of
# grade/tb_133.patch, applied to a copy, so that rtl/ and releases 1.0 to 1.4 stay. The trial at 7.5 ns
# showed no failing path class, so the grade carries no RTL change.
G133 := $(ROOT)/build/grade_133
G133_SRC := $(G133)/src
G133_PATCHES := $(P14_PATCHES) $(wildcard grade/tb_133.patch)
G133_RTL_FILES := $(patsubst rtl/%,$(G133_SRC)/rtl/%,$(RTL_FILES))

.PHONY: g133-sources

# PATCHED SOURCES
$(STAMPS)/g133_sources.hash: FORCE
	@$(call stamp,$@,$(RTL_FILES) tb/altair_bse_tb.sv $(G133_PATCHES),)

$(G133_SRC)/.patched: $(STAMPS)/g133_sources.hash
	rm -rf $(G133_SRC) && mkdir -p $(G133_SRC)
	cp -r rtl tb $(G133_SRC)/
	$(foreach patch,$(G133_PATCHES),patch -d $(G133_SRC) -p1 --no-backup-if-mismatch -s < $(ROOT)/$(patch) &&) true
	touch $@

g133-sources: $(G133_SRC)/.patched
