from .block import BlockModel, CtuConfig, CtuInput
