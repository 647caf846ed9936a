# reference model self-checks and the committed vectors against a fresh generation
model:
	python3 -m unittest discover -s model
	python3 model/gen_cases.py --check

.PHONY: model
