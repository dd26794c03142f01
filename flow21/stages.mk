include flow2/stages.mk
