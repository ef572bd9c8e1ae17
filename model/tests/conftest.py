# Test fixtures

import pytest

from fhr_model import Router


@pytest.fixture
def router():
    return Router()
