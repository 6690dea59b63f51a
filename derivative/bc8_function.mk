# Function of the eight-lane derivative: lock, design and bench of the top
# antshrike_bc8 in sign-off, on the sources of bc8-sources

BC8_SIGNOFF = signoff run signoff/antshrike_bc8.toml
BC8_FUNCTION_JOBS ?= 2

.PHONY: function-bc8
function-bc8: $(BC8_SRC)/patched
	$(BC8_SIGNOFF) --only lock,design,bench --out build/signoff/function_bc8 -j $(BC8_FUNCTION_JOBS)

