# Reference model and test vectors

model-test:
	cd $(ROOT) && python3 -m pytest -v -p no:cacheprovider model

# Regenerate the vectors and fail when they differ from the committed ones
cases:
	cd $(ROOT) && python3 model/gen_cases.py
	cd $(ROOT) && git diff --exit-code -- tests/cases
	cd $(ROOT) && test -z "$$(git ls-files --others --exclude-standard -- tests/cases)"

HELP_TARGETS += model-test cases

.PHONY: model-test cases
