include $(dir $(DESIGN_CONFIG))release_1_2.mk
