MODEL_BUILD := build/model
MODEL_CFLAGS := -O2 -std=c11 -Wall -Wextra
MODEL_CASES := tests/cases

.PHONY: model cases

model: $(MODEL_BUILD)/lr_cases $(MODEL_BUILD)/liblr_model.a

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/lr_model.o: model/lr_model.c model/lr_model.h | $(MODEL_BUILD)
	gcc $(MODEL_CFLAGS) -c -o $@ $<

$(MODEL_BUILD)/lr_cases.o: model/lr_cases.c model/lr_model.h | $(MODEL_BUILD)
	gcc $(MODEL_CFLAGS) -c -o $@ $<

$(MODEL_BUILD)/liblr_model.a: $(MODEL_BUILD)/lr_model.o
	ar rcs $@ $^

$(MODEL_BUILD)/lr_cases: $(MODEL_BUILD)/lr_cases.o $(MODEL_BUILD)/lr_model.o
	gcc -o $@ $^

# The generator checks every case before it writes it.
cases: $(MODEL_BUILD)/lr_cases
	$(MODEL_BUILD)/lr_cases $(MODEL_CASES)
